# ------------------------------------------------------------------
# dcmp.toml   sign-off configuration of the top level
# ------------------------------------------------------------------

include  = "signoff/dcmp.limits.toml"
design   = "designs/dcmp.json"
patience = 4

[files]
synth = "build/dcmp/1_synth.v"
odb   = "build/dcmp/6_eco.odb"
gds   = "build/dcmp/6_eco.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcmp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp.sdc"]

# ------------------------------------------------------------------
# Drivers, loads and scan port budgets
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "dcmp_lane"
lef  = "build/dcmp_lane/views/dcmp_lane.lef"
gds  = "build/dcmp_lane/6_final.gds"
lib  = { slow = "build/dcmp_lane/views/dcmp_lane_slow.lib", typical = "build/dcmp_lane/views/dcmp_lane_typical.lib", fast = "build/dcmp_lane/views/dcmp_lane_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Clock-domain crossings and resets
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "reg_rst_n"]
to     = ["u_core_reset_sync.first_stage_n", "u_host_reset_sync.first_stage_n",
          "u_memory_reset_sync.first_stage_n", "u_core_reset_reg_sync.first_stage_n",
          "u_reg_reset_sync.first_stage_n",
          "u_core_reset_sync.second_stage_n", "u_host_reset_sync.second_stage_n",
          "u_memory_reset_sync.second_stage_n", "u_core_reset_reg_sync.second_stage_n",
          "u_reg_reset_sync.second_stage_n"]
reason = "both resets assert asynchronously and release through two-flop synchronizers on their own clock: rst_n on clk for the core, beside the host pins and beside the memory pins, and on reg_clk for the register port"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_register_port.request_level"]
to       = ["u_register_block.u_request_sync.first_stage"]
gated_by = ["control_rst_n"]
reason   = "four-phase request level from a reg_clk flop into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.access_write", "u_register_port.access_address", "u_register_port.access_wdata"]
to     = ["u_register_block.write_q", "u_register_block.address_q", "u_register_block.wdata_q"]
reason = "request fields are held while request_level is high and taken only once the synchronized level is seen"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_register_block.core_ack"]
to       = ["u_register_port.u_ack_sync.first_stage"]
gated_by = ["port_rst_n"]
reason   = "acknowledge level from its own clk flop into a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.core_rdata"]
to     = ["u_register_port.rdata_q"]
reason = "read data is written once for each access and held until the next; the port takes it on the synchronized acknowledge"

# ------------------------------------------------------------------
# Inputs unread by design
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["host_req_data[0]", "host_req_data[1]", "host_req_data[2]",
          "host_req_data[3]", "host_req_data[4]", "host_req_data[5]"]
reason = "request bits 5:0 are reserved and ignored"

[[allow]]
what   = "constant_output"
names  = ["mem_req_beats[3]", "mem_req_beats[4]"]
reason = "the port is 5 bits wide for the memory channel's bursts, and the block issues 1 to 4 beats"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
          "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
          "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
          "reg_wdata[29]", "reg_wdata[30]"]
reason = "the register map uses only bit 31 and bits 8:0 of the write data"

# ------------------------------------------------------------------
# Throughput on the bank-pair streams
# ------------------------------------------------------------------

# Cycles a page on the two streams whose far sources keep history banks
# 0 and 1 busy in every cycle, against the 32 bytes a cycle of the
# requirements
[[goal]]
figure = "bench_bank_pair_far8_page_cycles"
max    = 128

[[goal]]
figure = "bench_bank_pair_4_5_page_cycles"
max    = 128

# ------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------

# Requested line first from a lane whose lines are all held in error
[[extra_bench]]
top      = "critical_line_tb"
files    = ["tb/dcmp_tb_memory.sv", "tests/critical_line/critical_line_tb.sv"]
plusargs = ["+test=critical_line"]

# Register transfers held or withdrawn by the core reset, edge counts
[[extra_bench]]
top      = "reset_timing_tb"
files    = ["tests/register_reset/reset_timing_tb.sv"]
plusargs = ["+test=reset_timing"]

# COPY_WINDOW after sub-blocks that end in a decode error
[[extra_bench]]
top      = "copy_window_tb"
files    = ["tests/directed/directed_memory.sv", "tests/copy_window/copy_window_tb.sv"]
plusargs = ["+cases=tests/copy_window/cases"]
