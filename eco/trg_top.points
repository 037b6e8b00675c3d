# the merger's move and close decisions
u_merger.leap
u_merger.close_now
u_merger.step_now
u_merger.move_now
---
# the choice, which also takes the next tick's candidates in a close; the second choice's old
# logic reads the first's old value
u_merger.first
u_merger.second
---
# the pops, which read the choice
u_merger.g_input[0].head_load
u_merger.g_input[1].head_load
u_merger.g_input[2].head_load
u_merger.g_input[3].head_load
