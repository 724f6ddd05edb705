# ==============================================================================
# tae_partition.toml : sign-off configuration of the partition
# ==============================================================================

include = "signoff/tae_partition.limits.toml"
design  = "designs/tae_partition.json"

[files]
synth = "build/tae_partition/results/asap7/tae_partition/base/1_2_yosys.v"
odb   = "build/tae_partition/results/asap7/tae_partition/base/6_final.odb"
gds   = "build/tae_partition/results/asap7/tae_partition/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tae_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tae_partition.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the partition
# ------------------------------------------------------------------------------

# 0.70 ns outside the partition, the rest of the cycle inside
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The partition has one clock and its clock gates take scan_en, so nothing in
# it reads test_mode. The port stays for the interface that the top drives.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no test-mode logic in the partition; the port is part of its interface"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points on the M6 straps, one every 10.8 um along each. The top's M7
# straps (0.544 um wide, 2.7 um apart) land a via every 2.7 um, at a phase
# that differs between the four columns of partitions, so these points are a
# sparser set than any instance gets. make partition-feeds runs this sign-off
# on each instance's vias as built, and fails if any gives a larger drop.
[power]
workload = "test=virus"
sources.VDD = [
  ["M6",   1.272,   1.977], ["M6",  12.072,   1.977], ["M6",  22.872,   1.977], ["M6",  33.672,   1.977],
  ["M6",  44.472,   1.977], ["M6",  55.272,   1.977], ["M6",  66.072,   1.977], ["M6",  76.872,   1.977],
  ["M6",  87.672,   1.977], ["M6",  98.472,   1.977], ["M6", 109.272,   1.977], ["M6", 120.072,   1.977],
  ["M6",   1.272,   7.377], ["M6",  12.072,   7.377], ["M6",  22.872,   7.377], ["M6",  33.672,   7.377],
  ["M6",  44.472,   7.377], ["M6",  55.272,   7.377], ["M6",  66.072,   7.377], ["M6",  76.872,   7.377],
  ["M6",  87.672,   7.377], ["M6",  98.472,   7.377], ["M6", 109.272,   7.377], ["M6", 120.072,   7.377],
  ["M6",   1.272,  12.777], ["M6",  12.072,  12.777], ["M6",  22.872,  12.777], ["M6",  33.672,  12.777],
  ["M6",  44.472,  12.777], ["M6",  55.272,  12.777], ["M6",  66.072,  12.777], ["M6",  76.872,  12.777],
  ["M6",  87.672,  12.777], ["M6",  98.472,  12.777], ["M6", 109.272,  12.777], ["M6", 120.072,  12.777],
  ["M6",   1.272,  18.177], ["M6",  12.072,  18.177], ["M6",  22.872,  18.177], ["M6",  33.672,  18.177],
  ["M6",  44.472,  18.177], ["M6",  55.272,  18.177], ["M6",  66.072,  18.177], ["M6",  76.872,  18.177],
  ["M6",  87.672,  18.177], ["M6",  98.472,  18.177], ["M6", 109.272,  18.177], ["M6", 120.072,  18.177],
  ["M6",   1.272,  23.577], ["M6",  12.072,  23.577], ["M6",  22.872,  23.577], ["M6",  33.672,  23.577],
  ["M6",  44.472,  23.577], ["M6",  55.272,  23.577], ["M6",  66.072,  23.577], ["M6",  76.872,  23.577],
  ["M6",  87.672,  23.577], ["M6",  98.472,  23.577], ["M6", 109.272,  23.577], ["M6", 120.072,  23.577],
  ["M6",   1.272,  28.977], ["M6",  12.072,  28.977], ["M6",  22.872,  28.977], ["M6",  33.672,  28.977],
  ["M6",  44.472,  28.977], ["M6",  55.272,  28.977], ["M6",  66.072,  28.977], ["M6",  76.872,  28.977],
  ["M6",  87.672,  28.977], ["M6",  98.472,  28.977], ["M6", 109.272,  28.977], ["M6", 120.072,  28.977],
  ["M6",   1.272,  34.377], ["M6",  12.072,  34.377], ["M6",  22.872,  34.377], ["M6",  33.672,  34.377],
  ["M6",  44.472,  34.377], ["M6",  55.272,  34.377], ["M6",  66.072,  34.377], ["M6",  76.872,  34.377],
  ["M6",  87.672,  34.377], ["M6",  98.472,  34.377], ["M6", 109.272,  34.377], ["M6", 120.072,  34.377],
  ["M6",   1.272,  39.777], ["M6",  12.072,  39.777], ["M6",  22.872,  39.777], ["M6",  33.672,  39.777],
  ["M6",  44.472,  39.777], ["M6",  55.272,  39.777], ["M6",  66.072,  39.777], ["M6",  76.872,  39.777],
  ["M6",  87.672,  39.777], ["M6",  98.472,  39.777], ["M6", 109.272,  39.777], ["M6", 120.072,  39.777],
  ["M6",   1.272,  45.177], ["M6",  12.072,  45.177], ["M6",  22.872,  45.177], ["M6",  33.672,  45.177],
  ["M6",  44.472,  45.177], ["M6",  55.272,  45.177], ["M6",  66.072,  45.177], ["M6",  76.872,  45.177],
  ["M6",  87.672,  45.177], ["M6",  98.472,  45.177], ["M6", 109.272,  45.177], ["M6", 120.072,  45.177],
  ["M6",   1.272,  50.577], ["M6",  12.072,  50.577], ["M6",  22.872,  50.577], ["M6",  33.672,  50.577],
  ["M6",  44.472,  50.577], ["M6",  55.272,  50.577], ["M6",  66.072,  50.577], ["M6",  76.872,  50.577],
  ["M6",  87.672,  50.577], ["M6",  98.472,  50.577], ["M6", 109.272,  50.577], ["M6", 120.072,  50.577],
  ["M6",   1.272,  55.977], ["M6",  12.072,  55.977], ["M6",  22.872,  55.977], ["M6",  33.672,  55.977],
  ["M6",  44.472,  55.977], ["M6",  55.272,  55.977], ["M6",  66.072,  55.977], ["M6",  76.872,  55.977],
  ["M6",  87.672,  55.977], ["M6",  98.472,  55.977], ["M6", 109.272,  55.977], ["M6", 120.072,  55.977],
  ["M6",   1.272,  61.377], ["M6",  12.072,  61.377], ["M6",  22.872,  61.377], ["M6",  33.672,  61.377],
  ["M6",  44.472,  61.377], ["M6",  55.272,  61.377], ["M6",  66.072,  61.377], ["M6",  76.872,  61.377],
  ["M6",  87.672,  61.377], ["M6",  98.472,  61.377], ["M6", 109.272,  61.377], ["M6", 120.072,  61.377],
  ["M6",   1.272,  66.777], ["M6",  12.072,  66.777], ["M6",  22.872,  66.777], ["M6",  33.672,  66.777],
  ["M6",  44.472,  66.777], ["M6",  55.272,  66.777], ["M6",  66.072,  66.777], ["M6",  76.872,  66.777],
  ["M6",  87.672,  66.777], ["M6",  98.472,  66.777], ["M6", 109.272,  66.777], ["M6", 120.072,  66.777],
  ["M6",   1.272,  72.177], ["M6",  12.072,  72.177], ["M6",  22.872,  72.177], ["M6",  33.672,  72.177],
  ["M6",  44.472,  72.177], ["M6",  55.272,  72.177], ["M6",  66.072,  72.177], ["M6",  76.872,  72.177],
  ["M6",  87.672,  72.177], ["M6",  98.472,  72.177], ["M6", 109.272,  72.177], ["M6", 120.072,  72.177],
  ["M6",   1.272,  77.577], ["M6",  12.072,  77.577], ["M6",  22.872,  77.577], ["M6",  33.672,  77.577],
  ["M6",  44.472,  77.577], ["M6",  55.272,  77.577], ["M6",  66.072,  77.577], ["M6",  76.872,  77.577],
  ["M6",  87.672,  77.577], ["M6",  98.472,  77.577], ["M6", 109.272,  77.577], ["M6", 120.072,  77.577],
  ["M6",   1.272,  82.977], ["M6",  12.072,  82.977], ["M6",  22.872,  82.977], ["M6",  33.672,  82.977],
  ["M6",  44.472,  82.977], ["M6",  55.272,  82.977], ["M6",  66.072,  82.977], ["M6",  76.872,  82.977],
  ["M6",  87.672,  82.977], ["M6",  98.472,  82.977], ["M6", 109.272,  82.977], ["M6", 120.072,  82.977],
  ["M6",   1.272,  88.377], ["M6",  12.072,  88.377], ["M6",  22.872,  88.377], ["M6",  33.672,  88.377],
  ["M6",  44.472,  88.377], ["M6",  55.272,  88.377], ["M6",  66.072,  88.377], ["M6",  76.872,  88.377],
  ["M6",  87.672,  88.377], ["M6",  98.472,  88.377], ["M6", 109.272,  88.377], ["M6", 120.072,  88.377],
  ["M6",   1.272,  93.777], ["M6",  12.072,  93.777], ["M6",  22.872,  93.777], ["M6",  33.672,  93.777],
  ["M6",  44.472,  93.777], ["M6",  55.272,  93.777], ["M6",  66.072,  93.777], ["M6",  76.872,  93.777],
  ["M6",  87.672,  93.777], ["M6",  98.472,  93.777], ["M6", 109.272,  93.777], ["M6", 120.072,  93.777],
  ["M6",   1.272,  99.177], ["M6",  12.072,  99.177], ["M6",  22.872,  99.177], ["M6",  33.672,  99.177],
  ["M6",  44.472,  99.177], ["M6",  55.272,  99.177], ["M6",  66.072,  99.177], ["M6",  76.872,  99.177],
  ["M6",  87.672,  99.177], ["M6",  98.472,  99.177], ["M6", 109.272,  99.177], ["M6", 120.072,  99.177],
  ["M6",   1.272, 104.577], ["M6",  12.072, 104.577], ["M6",  22.872, 104.577], ["M6",  33.672, 104.577],
  ["M6",  44.472, 104.577], ["M6",  55.272, 104.577], ["M6",  66.072, 104.577], ["M6",  76.872, 104.577],
  ["M6",  87.672, 104.577], ["M6",  98.472, 104.577], ["M6", 109.272, 104.577], ["M6", 120.072, 104.577],
  ["M6",   1.272, 109.977], ["M6",  12.072, 109.977], ["M6",  22.872, 109.977], ["M6",  33.672, 109.977],
  ["M6",  44.472, 109.977], ["M6",  55.272, 109.977], ["M6",  66.072, 109.977], ["M6",  76.872, 109.977],
  ["M6",  87.672, 109.977], ["M6",  98.472, 109.977], ["M6", 109.272, 109.977], ["M6", 120.072, 109.977],
  ["M6",   1.272, 115.377], ["M6",  12.072, 115.377], ["M6",  22.872, 115.377], ["M6",  33.672, 115.377],
  ["M6",  44.472, 115.377], ["M6",  55.272, 115.377], ["M6",  66.072, 115.377], ["M6",  76.872, 115.377],
  ["M6",  87.672, 115.377], ["M6",  98.472, 115.377], ["M6", 109.272, 115.377], ["M6", 120.072, 115.377],
  ["M6",   1.272, 120.777], ["M6",  12.072, 120.777], ["M6",  22.872, 120.777], ["M6",  33.672, 120.777],
  ["M6",  44.472, 120.777], ["M6",  55.272, 120.777], ["M6",  66.072, 120.777], ["M6",  76.872, 120.777],
  ["M6",  87.672, 120.777], ["M6",  98.472, 120.777], ["M6", 109.272, 120.777], ["M6", 120.072, 120.777],
  ["M6",   1.272, 126.177], ["M6",  12.072, 126.177], ["M6",  22.872, 126.177], ["M6",  33.672, 126.177],
  ["M6",  44.472, 126.177], ["M6",  55.272, 126.177], ["M6",  66.072, 126.177], ["M6",  76.872, 126.177],
  ["M6",  87.672, 126.177], ["M6",  98.472, 126.177], ["M6", 109.272, 126.177], ["M6", 120.072, 126.177],
]

sources.VSS = [
  ["M6",   2.072,   1.593], ["M6",  12.872,   1.593], ["M6",  23.672,   1.593], ["M6",  34.472,   1.593],
  ["M6",  45.272,   1.593], ["M6",  56.072,   1.593], ["M6",  66.872,   1.593], ["M6",  77.672,   1.593],
  ["M6",  88.472,   1.593], ["M6",  99.272,   1.593], ["M6", 110.072,   1.593], ["M6", 120.872,   1.593],
  ["M6",   2.072,   6.993], ["M6",  12.872,   6.993], ["M6",  23.672,   6.993], ["M6",  34.472,   6.993],
  ["M6",  45.272,   6.993], ["M6",  56.072,   6.993], ["M6",  66.872,   6.993], ["M6",  77.672,   6.993],
  ["M6",  88.472,   6.993], ["M6",  99.272,   6.993], ["M6", 110.072,   6.993], ["M6", 120.872,   6.993],
  ["M6",   2.072,  12.393], ["M6",  12.872,  12.393], ["M6",  23.672,  12.393], ["M6",  34.472,  12.393],
  ["M6",  45.272,  12.393], ["M6",  56.072,  12.393], ["M6",  66.872,  12.393], ["M6",  77.672,  12.393],
  ["M6",  88.472,  12.393], ["M6",  99.272,  12.393], ["M6", 110.072,  12.393], ["M6", 120.872,  12.393],
  ["M6",   2.072,  17.793], ["M6",  12.872,  17.793], ["M6",  23.672,  17.793], ["M6",  34.472,  17.793],
  ["M6",  45.272,  17.793], ["M6",  56.072,  17.793], ["M6",  66.872,  17.793], ["M6",  77.672,  17.793],
  ["M6",  88.472,  17.793], ["M6",  99.272,  17.793], ["M6", 110.072,  17.793], ["M6", 120.872,  17.793],
  ["M6",   2.072,  23.193], ["M6",  12.872,  23.193], ["M6",  23.672,  23.193], ["M6",  34.472,  23.193],
  ["M6",  45.272,  23.193], ["M6",  56.072,  23.193], ["M6",  66.872,  23.193], ["M6",  77.672,  23.193],
  ["M6",  88.472,  23.193], ["M6",  99.272,  23.193], ["M6", 110.072,  23.193], ["M6", 120.872,  23.193],
  ["M6",   2.072,  28.593], ["M6",  12.872,  28.593], ["M6",  23.672,  28.593], ["M6",  34.472,  28.593],
  ["M6",  45.272,  28.593], ["M6",  56.072,  28.593], ["M6",  66.872,  28.593], ["M6",  77.672,  28.593],
  ["M6",  88.472,  28.593], ["M6",  99.272,  28.593], ["M6", 110.072,  28.593], ["M6", 120.872,  28.593],
  ["M6",   2.072,  33.993], ["M6",  12.872,  33.993], ["M6",  23.672,  33.993], ["M6",  34.472,  33.993],
  ["M6",  45.272,  33.993], ["M6",  56.072,  33.993], ["M6",  66.872,  33.993], ["M6",  77.672,  33.993],
  ["M6",  88.472,  33.993], ["M6",  99.272,  33.993], ["M6", 110.072,  33.993], ["M6", 120.872,  33.993],
  ["M6",   2.072,  39.393], ["M6",  12.872,  39.393], ["M6",  23.672,  39.393], ["M6",  34.472,  39.393],
  ["M6",  45.272,  39.393], ["M6",  56.072,  39.393], ["M6",  66.872,  39.393], ["M6",  77.672,  39.393],
  ["M6",  88.472,  39.393], ["M6",  99.272,  39.393], ["M6", 110.072,  39.393], ["M6", 120.872,  39.393],
  ["M6",   2.072,  44.793], ["M6",  12.872,  44.793], ["M6",  23.672,  44.793], ["M6",  34.472,  44.793],
  ["M6",  45.272,  44.793], ["M6",  56.072,  44.793], ["M6",  66.872,  44.793], ["M6",  77.672,  44.793],
  ["M6",  88.472,  44.793], ["M6",  99.272,  44.793], ["M6", 110.072,  44.793], ["M6", 120.872,  44.793],
  ["M6",   2.072,  50.193], ["M6",  12.872,  50.193], ["M6",  23.672,  50.193], ["M6",  34.472,  50.193],
  ["M6",  45.272,  50.193], ["M6",  56.072,  50.193], ["M6",  66.872,  50.193], ["M6",  77.672,  50.193],
  ["M6",  88.472,  50.193], ["M6",  99.272,  50.193], ["M6", 110.072,  50.193], ["M6", 120.872,  50.193],
  ["M6",   2.072,  55.593], ["M6",  12.872,  55.593], ["M6",  23.672,  55.593], ["M6",  34.472,  55.593],
  ["M6",  45.272,  55.593], ["M6",  56.072,  55.593], ["M6",  66.872,  55.593], ["M6",  77.672,  55.593],
  ["M6",  88.472,  55.593], ["M6",  99.272,  55.593], ["M6", 110.072,  55.593], ["M6", 120.872,  55.593],
  ["M6",   2.072,  60.993], ["M6",  12.872,  60.993], ["M6",  23.672,  60.993], ["M6",  34.472,  60.993],
  ["M6",  45.272,  60.993], ["M6",  56.072,  60.993], ["M6",  66.872,  60.993], ["M6",  77.672,  60.993],
  ["M6",  88.472,  60.993], ["M6",  99.272,  60.993], ["M6", 110.072,  60.993], ["M6", 120.872,  60.993],
  ["M6",   2.072,  66.393], ["M6",  12.872,  66.393], ["M6",  23.672,  66.393], ["M6",  34.472,  66.393],
  ["M6",  45.272,  66.393], ["M6",  56.072,  66.393], ["M6",  66.872,  66.393], ["M6",  77.672,  66.393],
  ["M6",  88.472,  66.393], ["M6",  99.272,  66.393], ["M6", 110.072,  66.393], ["M6", 120.872,  66.393],
  ["M6",   2.072,  71.793], ["M6",  12.872,  71.793], ["M6",  23.672,  71.793], ["M6",  34.472,  71.793],
  ["M6",  45.272,  71.793], ["M6",  56.072,  71.793], ["M6",  66.872,  71.793], ["M6",  77.672,  71.793],
  ["M6",  88.472,  71.793], ["M6",  99.272,  71.793], ["M6", 110.072,  71.793], ["M6", 120.872,  71.793],
  ["M6",   2.072,  77.193], ["M6",  12.872,  77.193], ["M6",  23.672,  77.193], ["M6",  34.472,  77.193],
  ["M6",  45.272,  77.193], ["M6",  56.072,  77.193], ["M6",  66.872,  77.193], ["M6",  77.672,  77.193],
  ["M6",  88.472,  77.193], ["M6",  99.272,  77.193], ["M6", 110.072,  77.193], ["M6", 120.872,  77.193],
  ["M6",   2.072,  82.593], ["M6",  12.872,  82.593], ["M6",  23.672,  82.593], ["M6",  34.472,  82.593],
  ["M6",  45.272,  82.593], ["M6",  56.072,  82.593], ["M6",  66.872,  82.593], ["M6",  77.672,  82.593],
  ["M6",  88.472,  82.593], ["M6",  99.272,  82.593], ["M6", 110.072,  82.593], ["M6", 120.872,  82.593],
  ["M6",   2.072,  87.993], ["M6",  12.872,  87.993], ["M6",  23.672,  87.993], ["M6",  34.472,  87.993],
  ["M6",  45.272,  87.993], ["M6",  56.072,  87.993], ["M6",  66.872,  87.993], ["M6",  77.672,  87.993],
  ["M6",  88.472,  87.993], ["M6",  99.272,  87.993], ["M6", 110.072,  87.993], ["M6", 120.872,  87.993],
  ["M6",   2.072,  93.393], ["M6",  12.872,  93.393], ["M6",  23.672,  93.393], ["M6",  34.472,  93.393],
  ["M6",  45.272,  93.393], ["M6",  56.072,  93.393], ["M6",  66.872,  93.393], ["M6",  77.672,  93.393],
  ["M6",  88.472,  93.393], ["M6",  99.272,  93.393], ["M6", 110.072,  93.393], ["M6", 120.872,  93.393],
  ["M6",   2.072,  98.793], ["M6",  12.872,  98.793], ["M6",  23.672,  98.793], ["M6",  34.472,  98.793],
  ["M6",  45.272,  98.793], ["M6",  56.072,  98.793], ["M6",  66.872,  98.793], ["M6",  77.672,  98.793],
  ["M6",  88.472,  98.793], ["M6",  99.272,  98.793], ["M6", 110.072,  98.793], ["M6", 120.872,  98.793],
  ["M6",   2.072, 104.193], ["M6",  12.872, 104.193], ["M6",  23.672, 104.193], ["M6",  34.472, 104.193],
  ["M6",  45.272, 104.193], ["M6",  56.072, 104.193], ["M6",  66.872, 104.193], ["M6",  77.672, 104.193],
  ["M6",  88.472, 104.193], ["M6",  99.272, 104.193], ["M6", 110.072, 104.193], ["M6", 120.872, 104.193],
  ["M6",   2.072, 109.593], ["M6",  12.872, 109.593], ["M6",  23.672, 109.593], ["M6",  34.472, 109.593],
  ["M6",  45.272, 109.593], ["M6",  56.072, 109.593], ["M6",  66.872, 109.593], ["M6",  77.672, 109.593],
  ["M6",  88.472, 109.593], ["M6",  99.272, 109.593], ["M6", 110.072, 109.593], ["M6", 120.872, 109.593],
  ["M6",   2.072, 114.993], ["M6",  12.872, 114.993], ["M6",  23.672, 114.993], ["M6",  34.472, 114.993],
  ["M6",  45.272, 114.993], ["M6",  56.072, 114.993], ["M6",  66.872, 114.993], ["M6",  77.672, 114.993],
  ["M6",  88.472, 114.993], ["M6",  99.272, 114.993], ["M6", 110.072, 114.993], ["M6", 120.872, 114.993],
  ["M6",   2.072, 120.393], ["M6",  12.872, 120.393], ["M6",  23.672, 120.393], ["M6",  34.472, 120.393],
  ["M6",  45.272, 120.393], ["M6",  56.072, 120.393], ["M6",  66.872, 120.393], ["M6",  77.672, 120.393],
  ["M6",  88.472, 120.393], ["M6",  99.272, 120.393], ["M6", 110.072, 120.393], ["M6", 120.872, 120.393],
  ["M6",   2.072, 125.793], ["M6",  12.872, 125.793], ["M6",  23.672, 125.793], ["M6",  34.472, 125.793],
  ["M6",  45.272, 125.793], ["M6",  56.072, 125.793], ["M6",  66.872, 125.793], ["M6",  77.672, 125.793],
  ["M6",  88.472, 125.793], ["M6",  99.272, 125.793], ["M6", 110.072, 125.793], ["M6", 120.872, 125.793],
]
