# Supply connectivity

# Stop on any cell or macro supply pin that the grid does not reach.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
