# Modes of the 1.44 GHz part (releases 1.0 to 1.3)

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
