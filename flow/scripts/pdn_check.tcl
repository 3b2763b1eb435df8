# Power grid check of the bank partition

# Stop the flow on a supply shape that does not reach the grid
check_power_grid -net VDD
check_power_grid -net VSS
