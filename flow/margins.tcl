# Stage margins (ps): each stage's repairs aim at these, and the own checks hold sign-off to them.
# scripts/derive_margins.py measures the loss from each stage to sign-off on a signed-off build,
# and the own checks compare that with this table.
set stage_margin(dmt_lane,place,setup) 0
set stage_margin(dmt_lane,place,hold) 0
set stage_margin(dmt_lane,cts,setup) 15
set stage_margin(dmt_lane,cts,hold) 12
set stage_margin(dmt_lane,grt,setup) 10
set stage_margin(dmt_lane,grt,hold) 12
set stage_margin(dmt_lane,route,setup) 20
set stage_margin(dmt_lane,route,hold) 10
set stage_margin(dmt_top,place,setup) 0
set stage_margin(dmt_top,place,hold) 0
set stage_margin(dmt_top,cts,setup) 0
set stage_margin(dmt_top,cts,hold) 20
set stage_margin(dmt_top,grt,setup) 0
set stage_margin(dmt_top,grt,hold) 15
set stage_margin(dmt_top,route,setup) 30
set stage_margin(dmt_top,route,hold) 20
