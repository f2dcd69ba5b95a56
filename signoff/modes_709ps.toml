# MODES OF THE 1.41 GHZ GRADE
# The released constraints, at a core clock of 709 ps. Release 1.1's ECO and
# the compact derivative include them; the 1.50 GHz grade has its own.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
