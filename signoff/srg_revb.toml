# Nacrite-SRG revision B: what the ECO gives sign-off
include = "signoff/srg_revb.limits.toml"
name = "srg_revb"
design = "design.json"
patience = 3

# The build folder, which make passes on
[vars]
build = "build"

[files]
synth = "$build/synth/srg.v"
def = "$build/revb/srg.def"
gds = "$build/revb/srg.gds"

# What the ECO keeps of revision A's routed layout
[frozen]
start = "$build/final/srg.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer874", "rebuffer914", "rebuffer916", "rebuffer918", "rebuffer3269"]
reason = "the ECO makes these five inverters larger, and each moves by one row or by one or two sites to find room"

# Modes, each with revision B's uncertainty and transition limit read after revision A's constraints
[[mode]]
name = "func"
sdc = ["constraints/srg_func.sdc", "eco/srg_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srg_shift.sdc", "eco/srg_revb.sdc"]

# Kit SRAMs, by the flow's copies of their LEF, which give the inputs an antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/pnr/sram_views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/pnr/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, below what any kit cell gives at ss; each pin has its own buffer beside it"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.stage", "u_rst_sync_core_pclk.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_sync_apb.stage"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds both resets inactive while it shifts"

# Core and APB clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_snapshot.request", "u_apb_regs.u_snapshot.acknowledge", "u_apb_regs.u_inject.request", "u_apb_regs.u_inject.acknowledge"]
reason = "request and acknowledge toggles of the snapshot and injection handshakes, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_count"]
reason = "the core's start state, bit 2 of its start counter, into pclk through two flops that the core reset clears, which refuse injection requests that the core can't take"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_snapshot.held", "u_apb_regs.u_inject.held", "u_apb_regs.inject_enable"]
reason = "held registers that the other side loads only once its synchronized request toggle has changed"

# Power and IR drop at the slow corner, where the specification's targets hold
[power]
corner = "ss_100C_1v60"

# Inputs with no function
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[63]", "s_axis_tdata[62]", "s_axis_tdata[61]", "s_axis_tdata[60]"]
reason = "tdata[63:60] of the input stream are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[31]", "pwdata[30]", "pwdata[29]", "pwdata[28]", "pwdata[27]", "pwdata[26]", "pwdata[25]", "pwdata[24]", "pwdata[23]", "pwdata[22]", "pwdata[21]", "pwdata[20]", "pwdata[19]", "pwdata[18]", "pwdata[17]", "pwdata[16]", "pwdata[15]", "pwdata[14]", "pwdata[13]", "pwdata[12]", "pwdata[11]", "pwdata[10]", "pwdata[9]", "pwdata[8]", "pwdata[7]", "pwdata[6]", "pwdata[5]"]
reason = "no register has a writable field above bit 4"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[63]", "m_axis_tdata[62]", "m_axis_tdata[61]", "m_axis_tdata[60]"]
reason = "tdata[63:60] of the output stream are reserved and driven 0"
