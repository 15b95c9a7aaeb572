# SUPPLY CHECK
# Every supply shape and pin must reach the M9 straps.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
