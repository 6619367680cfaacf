# The grade's settings of the floorplan check, read after release 1.3's and the grade's flow settings

# With release 1.3's outline the grade's 2.5% more cells start at 53.1% of the area left by the SRAMs and halos,
# against the 52% that sized the outline, so the check allows two points.
set utilization_tolerance 0.02

# the grade's one fence, which the check holds its cells to
set unit_plan_fences {
    list_fence {u_list.*} {u_list.u_queue.*}
}
