# RTL freeze at commit 8beeda7: standard-cell area after routing in run r08
set freeze_cell_area 711992.0
set target_utilization 53.0
set target_aspect 1.6
