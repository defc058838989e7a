# Uzhhorod-OPU reference model
