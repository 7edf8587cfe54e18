# Grid check

# Check that every shape of each supply net reaches the partition's pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
