# Each stops the stage with PSM-0069 if a supply pin or shape is cut off from its net
check_power_grid -net VDD
check_power_grid -net VSS
