# ==============================================================================
# hoist_tae.toml : sign-off configuration of the top level
# ==============================================================================

include  = ["signoff/hoist_tae.limits.toml", "signoff/hoist_tae.bumps.toml"]
design   = "design.json"
patience = 4

# The flow variant that the layout comes from (make TOP_VARIANT=...)
[vars]
variant = "base"

[files]
synth = "build/hoist_tae/results/asap7/hoist_tae/$variant/1_2_yosys.v"
odb   = "build/hoist_tae/results/asap7/hoist_tae/$variant/6_final.odb"
gds   = "build/hoist_tae/results/asap7/hoist_tae/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hoist_tae.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hoist_tae.shift.sdc"]

# Scan ports carry no function in this mode and are held static by the chip,
# but hold a budget so that their paths stay constrained
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Hardened partition and memories
# ------------------------------------------------------------------------------

[[macro]]
name = "tae_partition"
lef  = "build/tae_partition/views/tae_partition.lef"
gds  = "build/tae_partition/results/asap7/tae_partition/base/6_final.gds"
lib  = { slow = "build/tae_partition/views/tae_partition_slow.lib", fast = "build/tae_partition/views/tae_partition_fast.lib", typical = "build/tae_partition/views/tae_partition_typical.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Unused port bits
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[31]"]
reason = "no register has a writable bit 31"

[[allow]]
what   = "unread_input"
names  = ["seed_data[0]", "seed_data[1]", "seed_data[2]", "seed_data[3]", "seed_data[4]",
          "seed_data[5]", "seed_data[22]", "seed_data[23]", "seed_data[24]", "seed_data[25]",
          "seed_data[26]", "seed_data[27]", "seed_data[28]", "seed_data[29]", "seed_data[30]",
          "seed_data[31]"]
reason = "the preamble index is returned in no output and bits 31 to 22 are reserved, as the interface specification gives"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]"]
reason = "every write answers OKAY, and a read answers OKAY or SLVERR, whose low bit is 0"

# ------------------------------------------------------------------------------
# Resets and scan
# ------------------------------------------------------------------------------

# The divider is set straight from the pins, only while both resets are
# asserted, which closes its clock gate. Its set is released with core_rst_n
# while the AXI domain is still held by axi_rst_n, or with axi_rst_n, whose
# synchronizer then holds the AXI domain in reset for 16 cycles.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
to     = ["u_divider.u_divide_reg"]
modes  = ["func"]
reason = "divider set only while both resets are asserted; the AXI domain stays in reset for 16 cycles after either release"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=virus"
