# ratline: bench, coverage and mutant settings

# Project's SRAM models: the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Clamps that the input range never reaches
[[coverage.exclude]]
module = "qr_engine"
text = ["value > 16'sd4095"]
reason = "A diagonal entry is at most its column's L2 norm, 4 * sqrt(8) * 2048 = 23,170 internal units, times a CORDIC gain error of 1.0003 per angle. Scaled by the largest factor (QPSK, 2896) it comes to about 2,050, far below the clamp at 4095."

[[coverage.exclude]]
module = "rotator"
text = ["shifted > 16'sd8191", "shifted < -16'sd8192"]
reason = "A rotated sample is at most the received vector's L2 norm, about 23,200 internal units, so (y + 4) >>> 3 stays within 2,900 of zero, far inside the 14-bit clamps."
