# Protocol models of the replay path, run outside CI

BUILD ?= $(abspath ../build/murphi)
export BUILD
export THREADS := 2
export LIMIT := 300

CHECK := ./check.sh

.PHONY: model model-faults model-clean

model:
	$(CHECK) replay_messages
	$(CHECK) fifo_pipeline

# Every broken variant must end in its counterexample, so this target passes
# only when the properties still catch each fault.
model-faults:
	$(CHECK) replay_messages 1 "record of a dropped path consumed"
	$(CHECK) replay_messages 2 "deadlock"
	$(CHECK) replay_messages 3 "record of a dropped path consumed"
	$(CHECK) replay_messages 4 "record of a dropped path consumed"
	$(CHECK) replay_messages 5 "checkpoint resolved out of order"
	$(CHECK) replay_messages 6 "unexpected message pending at start"
	$(CHECK) replay_messages 7 "deadlock"
	$(CHECK) replay_messages 8 "record out of order, lost or twice"
	$(CHECK) replay_messages 9 "record of a dropped path consumed"
	$(CHECK) fifo_pipeline 1 "FIFO read takes more than 3 cycles"
	$(CHECK) fifo_pipeline 2 "read with no word stored"
	$(CHECK) fifo_pipeline 3 "word consumed out of order"
	$(CHECK) fifo_pipeline 4 "word from the FIFO that was not requested"
	$(CHECK) fifo_pipeline 5 "deadlock"
	$(CHECK) fifo_pipeline 6 "read of a word still in its word buffer"
	$(CHECK) fifo_pipeline 7 "word consumed out of order"
	$(CHECK) fifo_pipeline 8 "word consumed out of order"
	$(CHECK) fifo_pipeline 9 "word consumed out of order"
	$(CHECK) fifo_pipeline 10 "read of a word still in its word buffer"

model-clean:
	rm -rf $(BUILD)
