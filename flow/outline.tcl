# Core outline fixed at RTL freeze: 52% utilization of the synthesis at RTL 191e9e8, 1.5:1
set core_width 198.180
set core_height 132.300
