# The incremental global route of a late fix stage can end with overflow
# in a few gcells around its new cells: run 26's hold stage stopped at
# GRT-0116 after rerouting 204 nets. The overflow is left to the detailed
# route, and the stage still fails on any violation that it leaves. The
# router takes the flag afresh on every call, so both ends carry it.
rename global_route global_route_strict
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_strict {*}$args
}
