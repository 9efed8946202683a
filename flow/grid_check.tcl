# Supply connectivity

# Cells are not placed yet, so only the fixed SRAMs and the grid itself are judged here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
