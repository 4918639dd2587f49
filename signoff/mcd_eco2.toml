# ============================================================================
# mcd_eco2.toml : sign-off configuration of revision 2, free-cell reserve
# ============================================================================

name     = "mcd-eco2"
include  = "signoff/mcd.limits.toml"
design   = "build/eco2/src/design.json"
patience = 4

[files]
synth = "build/eco2/flow/1_synth.v"
odb   = "build/eco2/flow/6_final.odb"
gds   = "build/eco2/flow/6_final.gds"

# ----------------------------------------------------------------------------
# ECO on the routed database of the revision before
# ----------------------------------------------------------------------------

[frozen]
start = "build/eco1/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_registers.*"]
reason = "the revision's patch lies in the register port: its load and read logic is rebuilt, gates of the old logic that drive nothing any more are removed, cells at the ends of the changed nets are resized in place, and the five RESERVE flops join existing leaves of the register tree; every other start cell keeps its place, and the tree its cells"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mcd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mcd_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "reset_sync"
text   = ["test_mode ? rst_n : stage2"]
reason = "test_mode is held at 0 in function mode, and the bypass from the pin serves only scan shift"

[[coverage.exclude]]
module = "rx_writer"
text   = ["if (stock_count == 2'd1)"]
reason = "a grant needs a stock below two and a pop needs at least one, so a pop and a grant in one cycle always meet a stock of one"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.request_held"]
to     = ["u_registers.u_request_sync.stage1"]
reason = "request of the four-phase register handshake, reg_clk into core_clk through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge"]
to     = ["u_registers.u_ack_sync.stage1"]
reason = "acknowledge of the four-phase register handshake, core_clk into reg_clk through a two-flop synchroniser"

# Data held by the handshake
[[crossing]]
scheme = "qualified"
from   = ["u_registers.write_held", "u_registers.address_held", "u_registers.wdata_held"]
to     = ["u_registers.command_write", "u_registers.command_address", "u_registers.command_wdata"]
reason = "the held registers load only at the reg_clk edge at which request_held rises, outside reg_rst_n, and keep their value through reg_rst_n, so they are stable from before u_request_sync can show the request until it has fallen again; the command register's clock gate opens only on the request out of u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.rdata_core"]
to     = ["u_registers.reg_rdata"]
reason = "read data is loaded with the acknowledge and held while it is high, and reg_rdata takes it only when the acknowledge out of u_ack_sync selects it"

# Reset pins
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_at_port.stage1", "u_core_reset_at_port.stage2"]
reason = "core reset pin, asserted asynchronously and released through its own synchroniser in core_clk and a second one in reg_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["reg_rst_n"]
to     = ["u_register_reset.stage1", "u_register_reset.stage2"]
reason = "register-port reset pin, asserted asynchronously and released through its own synchroniser in reg_clk"

# ----------------------------------------------------------------------------
# Ports that the specification's limits leave out
# ----------------------------------------------------------------------------
# Scan, test, clock and reset pins in functional mode: a quarter of the core
# period each way, which the constraints give the scan ports.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 1.825]
output_ns = [0.0, 1.825]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Every port in scan shift: the functional budgets at the 40 ns test clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Feed points where the chip's TopMetal2 straps cross block TopMetal1 straps
# of the same net (Multicast Distributor Integration Notes, section 3).
# Regenerate with: openroad -python -exit scripts/power_sources.py ODB --write signoff/mcd_eco2.toml
# Generated by scripts/power_sources.py: begin
# from build/flow-final/2_4_pdn.odb
[power]
sources.VDD = [
    ["TopMetal1",    28.980,     75.0],
    ["TopMetal1",    28.980,    225.0],
    ["TopMetal1",    28.980,    375.0],
    ["TopMetal1",    28.980,    525.0],
    ["TopMetal1",    28.980,    675.0],
    ["TopMetal1",    28.980,    825.0],
    ["TopMetal1",    28.980,    975.0],
    ["TopMetal1",    28.980,   1125.0],
    ["TopMetal1",    28.980,   1275.0],
    ["TopMetal1",    28.980,   1425.0],
    ["TopMetal1",    28.980,   1575.0],
    ["TopMetal1",    28.980,   1725.0],
    ["TopMetal1",    28.980,   1875.0],
    ["TopMetal1",   104.580,     75.0],
    ["TopMetal1",   104.580,    225.0],
    ["TopMetal1",   104.580,    375.0],
    ["TopMetal1",   104.580,    525.0],
    ["TopMetal1",   104.580,    675.0],
    ["TopMetal1",   104.580,    825.0],
    ["TopMetal1",   104.580,    975.0],
    ["TopMetal1",   104.580,   1125.0],
    ["TopMetal1",   104.580,   1275.0],
    ["TopMetal1",   104.580,   1425.0],
    ["TopMetal1",   104.580,   1575.0],
    ["TopMetal1",   104.580,   1725.0],
    ["TopMetal1",   104.580,   1875.0],
    ["TopMetal1",   180.180,     75.0],
    ["TopMetal1",   180.180,    225.0],
    ["TopMetal1",   180.180,    375.0],
    ["TopMetal1",   180.180,    525.0],
    ["TopMetal1",   180.180,    675.0],
    ["TopMetal1",   180.180,    825.0],
    ["TopMetal1",   180.180,    975.0],
    ["TopMetal1",   180.180,   1125.0],
    ["TopMetal1",   180.180,   1275.0],
    ["TopMetal1",   180.180,   1425.0],
    ["TopMetal1",   180.180,   1575.0],
    ["TopMetal1",   180.180,   1725.0],
    ["TopMetal1",   180.180,   1875.0],
    ["TopMetal1",   255.780,     75.0],
    ["TopMetal1",   255.780,    225.0],
    ["TopMetal1",   255.780,    375.0],
    ["TopMetal1",   255.780,    525.0],
    ["TopMetal1",   255.780,    675.0],
    ["TopMetal1",   255.780,    825.0],
    ["TopMetal1",   255.780,    975.0],
    ["TopMetal1",   255.780,   1125.0],
    ["TopMetal1",   255.780,   1275.0],
    ["TopMetal1",   255.780,   1425.0],
    ["TopMetal1",   255.780,   1575.0],
    ["TopMetal1",   255.780,   1725.0],
    ["TopMetal1",   255.780,   1875.0],
    ["TopMetal1",   331.380,     75.0],
    ["TopMetal1",   331.380,    225.0],
    ["TopMetal1",   331.380,    375.0],
    ["TopMetal1",   331.380,    525.0],
    ["TopMetal1",   331.380,    675.0],
    ["TopMetal1",   331.380,    825.0],
    ["TopMetal1",   331.380,    975.0],
    ["TopMetal1",   331.380,   1125.0],
    ["TopMetal1",   331.380,   1275.0],
    ["TopMetal1",   331.380,   1425.0],
    ["TopMetal1",   331.380,   1575.0],
    ["TopMetal1",   331.380,   1725.0],
    ["TopMetal1",   331.380,   1875.0],
    ["TopMetal1",   406.980,     75.0],
    ["TopMetal1",   406.980,    225.0],
    ["TopMetal1",   406.980,    375.0],
    ["TopMetal1",   406.980,    525.0],
    ["TopMetal1",   406.980,    675.0],
    ["TopMetal1",   406.980,    825.0],
    ["TopMetal1",   406.980,    975.0],
    ["TopMetal1",   406.980,   1125.0],
    ["TopMetal1",   406.980,   1275.0],
    ["TopMetal1",   406.980,   1425.0],
    ["TopMetal1",   406.980,   1575.0],
    ["TopMetal1",   406.980,   1725.0],
    ["TopMetal1",   406.980,   1875.0],
    ["TopMetal1",   482.580,     75.0],
    ["TopMetal1",   482.580,    225.0],
    ["TopMetal1",   482.580,    375.0],
    ["TopMetal1",   482.580,    525.0],
    ["TopMetal1",   482.580,    675.0],
    ["TopMetal1",   482.580,    825.0],
    ["TopMetal1",   482.580,    975.0],
    ["TopMetal1",   482.580,   1125.0],
    ["TopMetal1",   482.580,   1275.0],
    ["TopMetal1",   482.580,   1425.0],
    ["TopMetal1",   482.580,   1575.0],
    ["TopMetal1",   482.580,   1725.0],
    ["TopMetal1",   482.580,   1875.0],
    ["TopMetal1",   558.180,     75.0],
    ["TopMetal1",   558.180,    225.0],
    ["TopMetal1",   558.180,    375.0],
    ["TopMetal1",   558.180,    525.0],
    ["TopMetal1",   558.180,    675.0],
    ["TopMetal1",   558.180,    825.0],
    ["TopMetal1",   558.180,    975.0],
    ["TopMetal1",   558.180,   1125.0],
    ["TopMetal1",   558.180,   1275.0],
    ["TopMetal1",   558.180,   1425.0],
    ["TopMetal1",   558.180,   1575.0],
    ["TopMetal1",   558.180,   1725.0],
    ["TopMetal1",   558.180,   1875.0],
    ["TopMetal1",   633.780,     75.0],
    ["TopMetal1",   633.780,    225.0],
    ["TopMetal1",   633.780,    375.0],
    ["TopMetal1",   633.780,    525.0],
    ["TopMetal1",   633.780,    675.0],
    ["TopMetal1",   633.780,    825.0],
    ["TopMetal1",   633.780,    975.0],
    ["TopMetal1",   633.780,   1125.0],
    ["TopMetal1",   633.780,   1275.0],
    ["TopMetal1",   633.780,   1425.0],
    ["TopMetal1",   633.780,   1575.0],
    ["TopMetal1",   633.780,   1725.0],
    ["TopMetal1",   633.780,   1875.0],
    ["TopMetal1",   709.380,     75.0],
    ["TopMetal1",   709.380,    225.0],
    ["TopMetal1",   709.380,    375.0],
    ["TopMetal1",   709.380,    525.0],
    ["TopMetal1",   709.380,    675.0],
    ["TopMetal1",   709.380,    825.0],
    ["TopMetal1",   709.380,    975.0],
    ["TopMetal1",   709.380,   1125.0],
    ["TopMetal1",   709.380,   1275.0],
    ["TopMetal1",   709.380,   1425.0],
    ["TopMetal1",   709.380,   1575.0],
    ["TopMetal1",   709.380,   1725.0],
    ["TopMetal1",   709.380,   1875.0],
    ["TopMetal1",   784.980,     75.0],
    ["TopMetal1",   784.980,    225.0],
    ["TopMetal1",   784.980,    375.0],
    ["TopMetal1",   784.980,    525.0],
    ["TopMetal1",   784.980,    675.0],
    ["TopMetal1",   784.980,    825.0],
    ["TopMetal1",   784.980,    975.0],
    ["TopMetal1",   784.980,   1125.0],
    ["TopMetal1",   784.980,   1275.0],
    ["TopMetal1",   784.980,   1425.0],
    ["TopMetal1",   784.980,   1575.0],
    ["TopMetal1",   784.980,   1725.0],
    ["TopMetal1",   784.980,   1875.0],
    ["TopMetal1",   860.580,     75.0],
    ["TopMetal1",   860.580,    225.0],
    ["TopMetal1",   860.580,    375.0],
    ["TopMetal1",   860.580,    525.0],
    ["TopMetal1",   860.580,    675.0],
    ["TopMetal1",   860.580,    825.0],
    ["TopMetal1",   860.580,    975.0],
    ["TopMetal1",   860.580,   1125.0],
    ["TopMetal1",   860.580,   1275.0],
    ["TopMetal1",   860.580,   1425.0],
    ["TopMetal1",   860.580,   1575.0],
    ["TopMetal1",   860.580,   1725.0],
    ["TopMetal1",   860.580,   1875.0],
    ["TopMetal1",   936.180,     75.0],
    ["TopMetal1",   936.180,    225.0],
    ["TopMetal1",   936.180,    375.0],
    ["TopMetal1",   936.180,    525.0],
    ["TopMetal1",   936.180,    675.0],
    ["TopMetal1",   936.180,    825.0],
    ["TopMetal1",   936.180,    975.0],
    ["TopMetal1",   936.180,   1125.0],
    ["TopMetal1",   936.180,   1275.0],
    ["TopMetal1",   936.180,   1425.0],
    ["TopMetal1",   936.180,   1575.0],
    ["TopMetal1",   936.180,   1725.0],
    ["TopMetal1",   936.180,   1875.0],
    ["TopMetal1",  1011.780,     75.0],
    ["TopMetal1",  1011.780,    225.0],
    ["TopMetal1",  1011.780,    375.0],
    ["TopMetal1",  1011.780,    525.0],
    ["TopMetal1",  1011.780,    675.0],
    ["TopMetal1",  1011.780,    825.0],
    ["TopMetal1",  1011.780,    975.0],
    ["TopMetal1",  1011.780,   1125.0],
    ["TopMetal1",  1011.780,   1275.0],
    ["TopMetal1",  1011.780,   1425.0],
    ["TopMetal1",  1011.780,   1575.0],
    ["TopMetal1",  1011.780,   1725.0],
    ["TopMetal1",  1011.780,   1875.0],
    ["TopMetal1",  1087.380,     75.0],
    ["TopMetal1",  1087.380,    225.0],
    ["TopMetal1",  1087.380,    375.0],
    ["TopMetal1",  1087.380,    525.0],
    ["TopMetal1",  1087.380,    675.0],
    ["TopMetal1",  1087.380,    825.0],
    ["TopMetal1",  1087.380,    975.0],
    ["TopMetal1",  1087.380,   1125.0],
    ["TopMetal1",  1087.380,   1275.0],
    ["TopMetal1",  1087.380,   1425.0],
    ["TopMetal1",  1087.380,   1575.0],
    ["TopMetal1",  1087.380,   1725.0],
    ["TopMetal1",  1087.380,   1875.0],
    ["TopMetal1",  1162.980,     75.0],
    ["TopMetal1",  1162.980,    225.0],
    ["TopMetal1",  1162.980,    375.0],
    ["TopMetal1",  1162.980,    525.0],
    ["TopMetal1",  1162.980,    675.0],
    ["TopMetal1",  1162.980,    825.0],
    ["TopMetal1",  1162.980,    975.0],
    ["TopMetal1",  1162.980,   1125.0],
    ["TopMetal1",  1162.980,   1275.0],
    ["TopMetal1",  1162.980,   1425.0],
    ["TopMetal1",  1162.980,   1575.0],
    ["TopMetal1",  1162.980,   1725.0],
    ["TopMetal1",  1162.980,   1875.0],
    ["TopMetal1",  1238.580,     75.0],
    ["TopMetal1",  1238.580,    225.0],
    ["TopMetal1",  1238.580,    375.0],
    ["TopMetal1",  1238.580,    525.0],
    ["TopMetal1",  1238.580,    675.0],
    ["TopMetal1",  1238.580,    825.0],
    ["TopMetal1",  1238.580,    975.0],
    ["TopMetal1",  1238.580,   1125.0],
    ["TopMetal1",  1238.580,   1275.0],
    ["TopMetal1",  1238.580,   1425.0],
    ["TopMetal1",  1238.580,   1575.0],
    ["TopMetal1",  1238.580,   1725.0],
    ["TopMetal1",  1238.580,   1875.0],
    ["TopMetal1",  1314.180,     75.0],
    ["TopMetal1",  1314.180,    225.0],
    ["TopMetal1",  1314.180,    375.0],
    ["TopMetal1",  1314.180,    525.0],
    ["TopMetal1",  1314.180,    675.0],
    ["TopMetal1",  1314.180,    825.0],
    ["TopMetal1",  1314.180,    975.0],
    ["TopMetal1",  1314.180,   1125.0],
    ["TopMetal1",  1314.180,   1275.0],
    ["TopMetal1",  1314.180,   1425.0],
    ["TopMetal1",  1314.180,   1575.0],
    ["TopMetal1",  1314.180,   1725.0],
    ["TopMetal1",  1314.180,   1875.0],
    ["TopMetal1",  1389.780,     75.0],
    ["TopMetal1",  1389.780,    225.0],
    ["TopMetal1",  1389.780,    375.0],
    ["TopMetal1",  1389.780,    525.0],
    ["TopMetal1",  1389.780,    675.0],
    ["TopMetal1",  1389.780,    825.0],
    ["TopMetal1",  1389.780,    975.0],
    ["TopMetal1",  1389.780,   1125.0],
    ["TopMetal1",  1389.780,   1275.0],
    ["TopMetal1",  1389.780,   1425.0],
    ["TopMetal1",  1389.780,   1575.0],
    ["TopMetal1",  1389.780,   1725.0],
    ["TopMetal1",  1389.780,   1875.0],
    ["TopMetal1",  1465.380,     75.0],
    ["TopMetal1",  1465.380,    225.0],
    ["TopMetal1",  1465.380,    375.0],
    ["TopMetal1",  1465.380,    525.0],
    ["TopMetal1",  1465.380,    675.0],
    ["TopMetal1",  1465.380,    825.0],
    ["TopMetal1",  1465.380,    975.0],
    ["TopMetal1",  1465.380,   1125.0],
    ["TopMetal1",  1465.380,   1275.0],
    ["TopMetal1",  1465.380,   1425.0],
    ["TopMetal1",  1465.380,   1575.0],
    ["TopMetal1",  1465.380,   1725.0],
    ["TopMetal1",  1465.380,   1875.0],
    ["TopMetal1",  1540.980,     75.0],
    ["TopMetal1",  1540.980,    225.0],
    ["TopMetal1",  1540.980,    375.0],
    ["TopMetal1",  1540.980,    525.0],
    ["TopMetal1",  1540.980,    675.0],
    ["TopMetal1",  1540.980,    825.0],
    ["TopMetal1",  1540.980,    975.0],
    ["TopMetal1",  1540.980,   1125.0],
    ["TopMetal1",  1540.980,   1275.0],
    ["TopMetal1",  1540.980,   1425.0],
    ["TopMetal1",  1540.980,   1575.0],
    ["TopMetal1",  1540.980,   1725.0],
    ["TopMetal1",  1540.980,   1875.0],
    ["TopMetal1",  1616.580,     75.0],
    ["TopMetal1",  1616.580,    225.0],
    ["TopMetal1",  1616.580,    375.0],
    ["TopMetal1",  1616.580,    525.0],
    ["TopMetal1",  1616.580,    675.0],
    ["TopMetal1",  1616.580,    825.0],
    ["TopMetal1",  1616.580,    975.0],
    ["TopMetal1",  1616.580,   1125.0],
    ["TopMetal1",  1616.580,   1275.0],
    ["TopMetal1",  1616.580,   1425.0],
    ["TopMetal1",  1616.580,   1575.0],
    ["TopMetal1",  1616.580,   1725.0],
    ["TopMetal1",  1616.580,   1875.0],
    ["TopMetal1",  1692.180,     75.0],
    ["TopMetal1",  1692.180,    225.0],
    ["TopMetal1",  1692.180,    375.0],
    ["TopMetal1",  1692.180,    525.0],
    ["TopMetal1",  1692.180,    675.0],
    ["TopMetal1",  1692.180,    825.0],
    ["TopMetal1",  1692.180,    975.0],
    ["TopMetal1",  1692.180,   1125.0],
    ["TopMetal1",  1692.180,   1275.0],
    ["TopMetal1",  1692.180,   1425.0],
    ["TopMetal1",  1692.180,   1575.0],
    ["TopMetal1",  1692.180,   1725.0],
    ["TopMetal1",  1692.180,   1875.0],
    ["TopMetal1",  1767.780,     75.0],
    ["TopMetal1",  1767.780,    225.0],
    ["TopMetal1",  1767.780,    375.0],
    ["TopMetal1",  1767.780,    525.0],
    ["TopMetal1",  1767.780,    675.0],
    ["TopMetal1",  1767.780,    825.0],
    ["TopMetal1",  1767.780,    975.0],
    ["TopMetal1",  1767.780,   1125.0],
    ["TopMetal1",  1767.780,   1275.0],
    ["TopMetal1",  1767.780,   1425.0],
    ["TopMetal1",  1767.780,   1575.0],
    ["TopMetal1",  1767.780,   1725.0],
    ["TopMetal1",  1767.780,   1875.0],
    ["TopMetal1",  1843.380,     75.0],
    ["TopMetal1",  1843.380,    225.0],
    ["TopMetal1",  1843.380,    375.0],
    ["TopMetal1",  1843.380,    525.0],
    ["TopMetal1",  1843.380,    675.0],
    ["TopMetal1",  1843.380,    825.0],
    ["TopMetal1",  1843.380,    975.0],
    ["TopMetal1",  1843.380,   1125.0],
    ["TopMetal1",  1843.380,   1275.0],
    ["TopMetal1",  1843.380,   1425.0],
    ["TopMetal1",  1843.380,   1575.0],
    ["TopMetal1",  1843.380,   1725.0],
    ["TopMetal1",  1843.380,   1875.0],
    ["TopMetal1",  1918.980,     75.0],
    ["TopMetal1",  1918.980,    225.0],
    ["TopMetal1",  1918.980,    375.0],
    ["TopMetal1",  1918.980,    525.0],
    ["TopMetal1",  1918.980,    675.0],
    ["TopMetal1",  1918.980,    825.0],
    ["TopMetal1",  1918.980,    975.0],
    ["TopMetal1",  1918.980,   1125.0],
    ["TopMetal1",  1918.980,   1275.0],
    ["TopMetal1",  1918.980,   1425.0],
    ["TopMetal1",  1918.980,   1575.0],
    ["TopMetal1",  1918.980,   1725.0],
    ["TopMetal1",  1918.980,   1875.0],
    ["TopMetal1",  1994.580,     75.0],
    ["TopMetal1",  1994.580,    225.0],
    ["TopMetal1",  1994.580,    375.0],
    ["TopMetal1",  1994.580,    525.0],
    ["TopMetal1",  1994.580,    675.0],
    ["TopMetal1",  1994.580,    825.0],
    ["TopMetal1",  1994.580,    975.0],
    ["TopMetal1",  1994.580,   1125.0],
    ["TopMetal1",  1994.580,   1275.0],
    ["TopMetal1",  1994.580,   1425.0],
    ["TopMetal1",  1994.580,   1575.0],
    ["TopMetal1",  1994.580,   1725.0],
    ["TopMetal1",  1994.580,   1875.0],
    ["TopMetal1",  2070.180,     75.0],
    ["TopMetal1",  2070.180,    225.0],
    ["TopMetal1",  2070.180,    375.0],
    ["TopMetal1",  2070.180,    525.0],
    ["TopMetal1",  2070.180,    675.0],
    ["TopMetal1",  2070.180,    825.0],
    ["TopMetal1",  2070.180,    975.0],
    ["TopMetal1",  2070.180,   1125.0],
    ["TopMetal1",  2070.180,   1275.0],
    ["TopMetal1",  2070.180,   1425.0],
    ["TopMetal1",  2070.180,   1575.0],
    ["TopMetal1",  2070.180,   1725.0],
    ["TopMetal1",  2070.180,   1875.0],
    ["TopMetal1",  2145.780,     75.0],
    ["TopMetal1",  2145.780,    225.0],
    ["TopMetal1",  2145.780,    375.0],
    ["TopMetal1",  2145.780,    525.0],
    ["TopMetal1",  2145.780,    675.0],
    ["TopMetal1",  2145.780,    825.0],
    ["TopMetal1",  2145.780,    975.0],
    ["TopMetal1",  2145.780,   1125.0],
    ["TopMetal1",  2145.780,   1275.0],
    ["TopMetal1",  2145.780,   1425.0],
    ["TopMetal1",  2145.780,   1575.0],
    ["TopMetal1",  2145.780,   1725.0],
    ["TopMetal1",  2145.780,   1875.0],
    ["TopMetal1",  2221.380,     75.0],
    ["TopMetal1",  2221.380,    225.0],
    ["TopMetal1",  2221.380,    375.0],
    ["TopMetal1",  2221.380,    525.0],
    ["TopMetal1",  2221.380,    675.0],
    ["TopMetal1",  2221.380,    825.0],
    ["TopMetal1",  2221.380,    975.0],
    ["TopMetal1",  2221.380,   1125.0],
    ["TopMetal1",  2221.380,   1275.0],
    ["TopMetal1",  2221.380,   1425.0],
    ["TopMetal1",  2221.380,   1575.0],
    ["TopMetal1",  2221.380,   1725.0],
    ["TopMetal1",  2221.380,   1875.0],
    ["TopMetal1",  2296.980,     75.0],
    ["TopMetal1",  2296.980,    225.0],
    ["TopMetal1",  2296.980,    375.0],
    ["TopMetal1",  2296.980,    525.0],
    ["TopMetal1",  2296.980,    675.0],
    ["TopMetal1",  2296.980,    825.0],
    ["TopMetal1",  2296.980,    975.0],
    ["TopMetal1",  2296.980,   1125.0],
    ["TopMetal1",  2296.980,   1275.0],
    ["TopMetal1",  2296.980,   1425.0],
    ["TopMetal1",  2296.980,   1575.0],
    ["TopMetal1",  2296.980,   1725.0],
    ["TopMetal1",  2296.980,   1875.0],
    ["TopMetal1",  2372.580,     75.0],
    ["TopMetal1",  2372.580,    225.0],
    ["TopMetal1",  2372.580,    375.0],
    ["TopMetal1",  2372.580,    525.0],
    ["TopMetal1",  2372.580,    675.0],
    ["TopMetal1",  2372.580,    825.0],
    ["TopMetal1",  2372.580,    975.0],
    ["TopMetal1",  2372.580,   1125.0],
    ["TopMetal1",  2372.580,   1275.0],
    ["TopMetal1",  2372.580,   1425.0],
    ["TopMetal1",  2372.580,   1575.0],
    ["TopMetal1",  2372.580,   1725.0],
    ["TopMetal1",  2372.580,   1875.0],
    ["TopMetal1",  2448.180,     75.0],
    ["TopMetal1",  2448.180,    225.0],
    ["TopMetal1",  2448.180,    375.0],
    ["TopMetal1",  2448.180,    525.0],
    ["TopMetal1",  2448.180,    675.0],
    ["TopMetal1",  2448.180,    825.0],
    ["TopMetal1",  2448.180,    975.0],
    ["TopMetal1",  2448.180,   1125.0],
    ["TopMetal1",  2448.180,   1275.0],
    ["TopMetal1",  2448.180,   1425.0],
    ["TopMetal1",  2448.180,   1575.0],
    ["TopMetal1",  2448.180,   1725.0],
    ["TopMetal1",  2448.180,   1875.0],
    ["TopMetal1",  2523.780,     75.0],
    ["TopMetal1",  2523.780,    225.0],
    ["TopMetal1",  2523.780,    375.0],
    ["TopMetal1",  2523.780,    525.0],
    ["TopMetal1",  2523.780,    675.0],
    ["TopMetal1",  2523.780,    825.0],
    ["TopMetal1",  2523.780,    975.0],
    ["TopMetal1",  2523.780,   1125.0],
    ["TopMetal1",  2523.780,   1275.0],
    ["TopMetal1",  2523.780,   1425.0],
    ["TopMetal1",  2523.780,   1575.0],
    ["TopMetal1",  2523.780,   1725.0],
    ["TopMetal1",  2523.780,   1875.0],
    ["TopMetal1",  2599.380,     75.0],
    ["TopMetal1",  2599.380,    225.0],
    ["TopMetal1",  2599.380,    375.0],
    ["TopMetal1",  2599.380,    525.0],
    ["TopMetal1",  2599.380,    675.0],
    ["TopMetal1",  2599.380,    825.0],
    ["TopMetal1",  2599.380,    975.0],
    ["TopMetal1",  2599.380,   1125.0],
    ["TopMetal1",  2599.380,   1275.0],
    ["TopMetal1",  2599.380,   1425.0],
    ["TopMetal1",  2599.380,   1575.0],
    ["TopMetal1",  2599.380,   1725.0],
    ["TopMetal1",  2599.380,   1875.0],
    ["TopMetal1",  2674.980,     75.0],
    ["TopMetal1",  2674.980,    225.0],
    ["TopMetal1",  2674.980,    375.0],
    ["TopMetal1",  2674.980,    525.0],
    ["TopMetal1",  2674.980,    675.0],
    ["TopMetal1",  2674.980,    825.0],
    ["TopMetal1",  2674.980,    975.0],
    ["TopMetal1",  2674.980,   1125.0],
    ["TopMetal1",  2674.980,   1275.0],
    ["TopMetal1",  2674.980,   1425.0],
    ["TopMetal1",  2674.980,   1575.0],
    ["TopMetal1",  2674.980,   1725.0],
    ["TopMetal1",  2674.980,   1875.0],
    ["TopMetal1",  2750.580,     75.0],
    ["TopMetal1",  2750.580,    225.0],
    ["TopMetal1",  2750.580,    375.0],
    ["TopMetal1",  2750.580,    525.0],
    ["TopMetal1",  2750.580,    675.0],
    ["TopMetal1",  2750.580,    825.0],
    ["TopMetal1",  2750.580,    975.0],
    ["TopMetal1",  2750.580,   1125.0],
    ["TopMetal1",  2750.580,   1275.0],
    ["TopMetal1",  2750.580,   1425.0],
    ["TopMetal1",  2750.580,   1575.0],
    ["TopMetal1",  2750.580,   1725.0],
    ["TopMetal1",  2750.580,   1875.0],
    ["TopMetal1",  2826.180,     75.0],
    ["TopMetal1",  2826.180,    225.0],
    ["TopMetal1",  2826.180,    375.0],
    ["TopMetal1",  2826.180,    525.0],
    ["TopMetal1",  2826.180,    675.0],
    ["TopMetal1",  2826.180,    825.0],
    ["TopMetal1",  2826.180,    975.0],
    ["TopMetal1",  2826.180,   1125.0],
    ["TopMetal1",  2826.180,   1275.0],
    ["TopMetal1",  2826.180,   1425.0],
    ["TopMetal1",  2826.180,   1575.0],
    ["TopMetal1",  2826.180,   1725.0],
    ["TopMetal1",  2826.180,   1875.0],
    ["TopMetal1",  2901.780,     75.0],
    ["TopMetal1",  2901.780,    225.0],
    ["TopMetal1",  2901.780,    375.0],
    ["TopMetal1",  2901.780,    525.0],
    ["TopMetal1",  2901.780,    675.0],
    ["TopMetal1",  2901.780,    825.0],
    ["TopMetal1",  2901.780,    975.0],
    ["TopMetal1",  2901.780,   1125.0],
    ["TopMetal1",  2901.780,   1275.0],
    ["TopMetal1",  2901.780,   1425.0],
    ["TopMetal1",  2901.780,   1575.0],
    ["TopMetal1",  2901.780,   1725.0],
    ["TopMetal1",  2901.780,   1875.0],
]
sources.VSS = [
    ["TopMetal1",    66.780,    150.0],
    ["TopMetal1",    66.780,    300.0],
    ["TopMetal1",    66.780,    450.0],
    ["TopMetal1",    66.780,    600.0],
    ["TopMetal1",    66.780,    750.0],
    ["TopMetal1",    66.780,    900.0],
    ["TopMetal1",    66.780,   1050.0],
    ["TopMetal1",    66.780,   1200.0],
    ["TopMetal1",    66.780,   1350.0],
    ["TopMetal1",    66.780,   1500.0],
    ["TopMetal1",    66.780,   1650.0],
    ["TopMetal1",    66.780,   1800.0],
    ["TopMetal1",   142.380,    150.0],
    ["TopMetal1",   142.380,    300.0],
    ["TopMetal1",   142.380,    450.0],
    ["TopMetal1",   142.380,    600.0],
    ["TopMetal1",   142.380,    750.0],
    ["TopMetal1",   142.380,    900.0],
    ["TopMetal1",   142.380,   1050.0],
    ["TopMetal1",   142.380,   1200.0],
    ["TopMetal1",   142.380,   1350.0],
    ["TopMetal1",   142.380,   1500.0],
    ["TopMetal1",   142.380,   1650.0],
    ["TopMetal1",   142.380,   1800.0],
    ["TopMetal1",   217.980,    150.0],
    ["TopMetal1",   217.980,    300.0],
    ["TopMetal1",   217.980,    450.0],
    ["TopMetal1",   217.980,    600.0],
    ["TopMetal1",   217.980,    750.0],
    ["TopMetal1",   217.980,    900.0],
    ["TopMetal1",   217.980,   1050.0],
    ["TopMetal1",   217.980,   1200.0],
    ["TopMetal1",   217.980,   1350.0],
    ["TopMetal1",   217.980,   1500.0],
    ["TopMetal1",   217.980,   1650.0],
    ["TopMetal1",   217.980,   1800.0],
    ["TopMetal1",   293.580,    150.0],
    ["TopMetal1",   293.580,    300.0],
    ["TopMetal1",   293.580,    450.0],
    ["TopMetal1",   293.580,    600.0],
    ["TopMetal1",   293.580,    750.0],
    ["TopMetal1",   293.580,    900.0],
    ["TopMetal1",   293.580,   1050.0],
    ["TopMetal1",   293.580,   1200.0],
    ["TopMetal1",   293.580,   1350.0],
    ["TopMetal1",   293.580,   1500.0],
    ["TopMetal1",   293.580,   1650.0],
    ["TopMetal1",   293.580,   1800.0],
    ["TopMetal1",   369.180,    150.0],
    ["TopMetal1",   369.180,    300.0],
    ["TopMetal1",   369.180,    450.0],
    ["TopMetal1",   369.180,    600.0],
    ["TopMetal1",   369.180,    750.0],
    ["TopMetal1",   369.180,    900.0],
    ["TopMetal1",   369.180,   1050.0],
    ["TopMetal1",   369.180,   1200.0],
    ["TopMetal1",   369.180,   1350.0],
    ["TopMetal1",   369.180,   1500.0],
    ["TopMetal1",   369.180,   1650.0],
    ["TopMetal1",   369.180,   1800.0],
    ["TopMetal1",   444.780,    150.0],
    ["TopMetal1",   444.780,    300.0],
    ["TopMetal1",   444.780,    450.0],
    ["TopMetal1",   444.780,    600.0],
    ["TopMetal1",   444.780,    750.0],
    ["TopMetal1",   444.780,    900.0],
    ["TopMetal1",   444.780,   1050.0],
    ["TopMetal1",   444.780,   1200.0],
    ["TopMetal1",   444.780,   1350.0],
    ["TopMetal1",   444.780,   1500.0],
    ["TopMetal1",   444.780,   1650.0],
    ["TopMetal1",   444.780,   1800.0],
    ["TopMetal1",   520.380,    150.0],
    ["TopMetal1",   520.380,    300.0],
    ["TopMetal1",   520.380,    450.0],
    ["TopMetal1",   520.380,    600.0],
    ["TopMetal1",   520.380,    750.0],
    ["TopMetal1",   520.380,    900.0],
    ["TopMetal1",   520.380,   1050.0],
    ["TopMetal1",   520.380,   1200.0],
    ["TopMetal1",   520.380,   1350.0],
    ["TopMetal1",   520.380,   1500.0],
    ["TopMetal1",   520.380,   1650.0],
    ["TopMetal1",   520.380,   1800.0],
    ["TopMetal1",   595.980,    150.0],
    ["TopMetal1",   595.980,    300.0],
    ["TopMetal1",   595.980,    450.0],
    ["TopMetal1",   595.980,    600.0],
    ["TopMetal1",   595.980,    750.0],
    ["TopMetal1",   595.980,    900.0],
    ["TopMetal1",   595.980,   1050.0],
    ["TopMetal1",   595.980,   1200.0],
    ["TopMetal1",   595.980,   1350.0],
    ["TopMetal1",   595.980,   1500.0],
    ["TopMetal1",   595.980,   1650.0],
    ["TopMetal1",   595.980,   1800.0],
    ["TopMetal1",   671.580,    150.0],
    ["TopMetal1",   671.580,    300.0],
    ["TopMetal1",   671.580,    450.0],
    ["TopMetal1",   671.580,    600.0],
    ["TopMetal1",   671.580,    750.0],
    ["TopMetal1",   671.580,    900.0],
    ["TopMetal1",   671.580,   1050.0],
    ["TopMetal1",   671.580,   1200.0],
    ["TopMetal1",   671.580,   1350.0],
    ["TopMetal1",   671.580,   1500.0],
    ["TopMetal1",   671.580,   1650.0],
    ["TopMetal1",   671.580,   1800.0],
    ["TopMetal1",   747.180,    150.0],
    ["TopMetal1",   747.180,    300.0],
    ["TopMetal1",   747.180,    450.0],
    ["TopMetal1",   747.180,    600.0],
    ["TopMetal1",   747.180,    750.0],
    ["TopMetal1",   747.180,    900.0],
    ["TopMetal1",   747.180,   1050.0],
    ["TopMetal1",   747.180,   1200.0],
    ["TopMetal1",   747.180,   1350.0],
    ["TopMetal1",   747.180,   1500.0],
    ["TopMetal1",   747.180,   1650.0],
    ["TopMetal1",   747.180,   1800.0],
    ["TopMetal1",   822.780,    150.0],
    ["TopMetal1",   822.780,    300.0],
    ["TopMetal1",   822.780,    450.0],
    ["TopMetal1",   822.780,    600.0],
    ["TopMetal1",   822.780,    750.0],
    ["TopMetal1",   822.780,    900.0],
    ["TopMetal1",   822.780,   1050.0],
    ["TopMetal1",   822.780,   1200.0],
    ["TopMetal1",   822.780,   1350.0],
    ["TopMetal1",   822.780,   1500.0],
    ["TopMetal1",   822.780,   1650.0],
    ["TopMetal1",   822.780,   1800.0],
    ["TopMetal1",   898.380,    150.0],
    ["TopMetal1",   898.380,    300.0],
    ["TopMetal1",   898.380,    450.0],
    ["TopMetal1",   898.380,    600.0],
    ["TopMetal1",   898.380,    750.0],
    ["TopMetal1",   898.380,    900.0],
    ["TopMetal1",   898.380,   1050.0],
    ["TopMetal1",   898.380,   1200.0],
    ["TopMetal1",   898.380,   1350.0],
    ["TopMetal1",   898.380,   1500.0],
    ["TopMetal1",   898.380,   1650.0],
    ["TopMetal1",   898.380,   1800.0],
    ["TopMetal1",   973.980,    150.0],
    ["TopMetal1",   973.980,    300.0],
    ["TopMetal1",   973.980,    450.0],
    ["TopMetal1",   973.980,    600.0],
    ["TopMetal1",   973.980,    750.0],
    ["TopMetal1",   973.980,    900.0],
    ["TopMetal1",   973.980,   1050.0],
    ["TopMetal1",   973.980,   1200.0],
    ["TopMetal1",   973.980,   1350.0],
    ["TopMetal1",   973.980,   1500.0],
    ["TopMetal1",   973.980,   1650.0],
    ["TopMetal1",   973.980,   1800.0],
    ["TopMetal1",  1049.580,    150.0],
    ["TopMetal1",  1049.580,    300.0],
    ["TopMetal1",  1049.580,    450.0],
    ["TopMetal1",  1049.580,    600.0],
    ["TopMetal1",  1049.580,    750.0],
    ["TopMetal1",  1049.580,    900.0],
    ["TopMetal1",  1049.580,   1050.0],
    ["TopMetal1",  1049.580,   1200.0],
    ["TopMetal1",  1049.580,   1350.0],
    ["TopMetal1",  1049.580,   1500.0],
    ["TopMetal1",  1049.580,   1650.0],
    ["TopMetal1",  1049.580,   1800.0],
    ["TopMetal1",  1125.180,    150.0],
    ["TopMetal1",  1125.180,    300.0],
    ["TopMetal1",  1125.180,    450.0],
    ["TopMetal1",  1125.180,    600.0],
    ["TopMetal1",  1125.180,    750.0],
    ["TopMetal1",  1125.180,    900.0],
    ["TopMetal1",  1125.180,   1050.0],
    ["TopMetal1",  1125.180,   1200.0],
    ["TopMetal1",  1125.180,   1350.0],
    ["TopMetal1",  1125.180,   1500.0],
    ["TopMetal1",  1125.180,   1650.0],
    ["TopMetal1",  1125.180,   1800.0],
    ["TopMetal1",  1200.780,    150.0],
    ["TopMetal1",  1200.780,    300.0],
    ["TopMetal1",  1200.780,    450.0],
    ["TopMetal1",  1200.780,    600.0],
    ["TopMetal1",  1200.780,    750.0],
    ["TopMetal1",  1200.780,    900.0],
    ["TopMetal1",  1200.780,   1050.0],
    ["TopMetal1",  1200.780,   1200.0],
    ["TopMetal1",  1200.780,   1350.0],
    ["TopMetal1",  1200.780,   1500.0],
    ["TopMetal1",  1200.780,   1650.0],
    ["TopMetal1",  1200.780,   1800.0],
    ["TopMetal1",  1276.380,    150.0],
    ["TopMetal1",  1276.380,    300.0],
    ["TopMetal1",  1276.380,    450.0],
    ["TopMetal1",  1276.380,    600.0],
    ["TopMetal1",  1276.380,    750.0],
    ["TopMetal1",  1276.380,    900.0],
    ["TopMetal1",  1276.380,   1050.0],
    ["TopMetal1",  1276.380,   1200.0],
    ["TopMetal1",  1276.380,   1350.0],
    ["TopMetal1",  1276.380,   1500.0],
    ["TopMetal1",  1276.380,   1650.0],
    ["TopMetal1",  1276.380,   1800.0],
    ["TopMetal1",  1351.980,    150.0],
    ["TopMetal1",  1351.980,    300.0],
    ["TopMetal1",  1351.980,    450.0],
    ["TopMetal1",  1351.980,    600.0],
    ["TopMetal1",  1351.980,    750.0],
    ["TopMetal1",  1351.980,    900.0],
    ["TopMetal1",  1351.980,   1050.0],
    ["TopMetal1",  1351.980,   1200.0],
    ["TopMetal1",  1351.980,   1350.0],
    ["TopMetal1",  1351.980,   1500.0],
    ["TopMetal1",  1351.980,   1650.0],
    ["TopMetal1",  1351.980,   1800.0],
    ["TopMetal1",  1427.580,    150.0],
    ["TopMetal1",  1427.580,    300.0],
    ["TopMetal1",  1427.580,    450.0],
    ["TopMetal1",  1427.580,    600.0],
    ["TopMetal1",  1427.580,    750.0],
    ["TopMetal1",  1427.580,    900.0],
    ["TopMetal1",  1427.580,   1050.0],
    ["TopMetal1",  1427.580,   1200.0],
    ["TopMetal1",  1427.580,   1350.0],
    ["TopMetal1",  1427.580,   1500.0],
    ["TopMetal1",  1427.580,   1650.0],
    ["TopMetal1",  1427.580,   1800.0],
    ["TopMetal1",  1503.180,    150.0],
    ["TopMetal1",  1503.180,    300.0],
    ["TopMetal1",  1503.180,    450.0],
    ["TopMetal1",  1503.180,    600.0],
    ["TopMetal1",  1503.180,    750.0],
    ["TopMetal1",  1503.180,    900.0],
    ["TopMetal1",  1503.180,   1050.0],
    ["TopMetal1",  1503.180,   1200.0],
    ["TopMetal1",  1503.180,   1350.0],
    ["TopMetal1",  1503.180,   1500.0],
    ["TopMetal1",  1503.180,   1650.0],
    ["TopMetal1",  1503.180,   1800.0],
    ["TopMetal1",  1578.780,    150.0],
    ["TopMetal1",  1578.780,    300.0],
    ["TopMetal1",  1578.780,    450.0],
    ["TopMetal1",  1578.780,    600.0],
    ["TopMetal1",  1578.780,    750.0],
    ["TopMetal1",  1578.780,    900.0],
    ["TopMetal1",  1578.780,   1050.0],
    ["TopMetal1",  1578.780,   1200.0],
    ["TopMetal1",  1578.780,   1350.0],
    ["TopMetal1",  1578.780,   1500.0],
    ["TopMetal1",  1578.780,   1650.0],
    ["TopMetal1",  1578.780,   1800.0],
    ["TopMetal1",  1654.380,    150.0],
    ["TopMetal1",  1654.380,    300.0],
    ["TopMetal1",  1654.380,    450.0],
    ["TopMetal1",  1654.380,    600.0],
    ["TopMetal1",  1654.380,    750.0],
    ["TopMetal1",  1654.380,    900.0],
    ["TopMetal1",  1654.380,   1050.0],
    ["TopMetal1",  1654.380,   1200.0],
    ["TopMetal1",  1654.380,   1350.0],
    ["TopMetal1",  1654.380,   1500.0],
    ["TopMetal1",  1654.380,   1650.0],
    ["TopMetal1",  1654.380,   1800.0],
    ["TopMetal1",  1729.980,    150.0],
    ["TopMetal1",  1729.980,    300.0],
    ["TopMetal1",  1729.980,    450.0],
    ["TopMetal1",  1729.980,    600.0],
    ["TopMetal1",  1729.980,    750.0],
    ["TopMetal1",  1729.980,    900.0],
    ["TopMetal1",  1729.980,   1050.0],
    ["TopMetal1",  1729.980,   1200.0],
    ["TopMetal1",  1729.980,   1350.0],
    ["TopMetal1",  1729.980,   1500.0],
    ["TopMetal1",  1729.980,   1650.0],
    ["TopMetal1",  1729.980,   1800.0],
    ["TopMetal1",  1805.580,    150.0],
    ["TopMetal1",  1805.580,    300.0],
    ["TopMetal1",  1805.580,    450.0],
    ["TopMetal1",  1805.580,    600.0],
    ["TopMetal1",  1805.580,    750.0],
    ["TopMetal1",  1805.580,    900.0],
    ["TopMetal1",  1805.580,   1050.0],
    ["TopMetal1",  1805.580,   1200.0],
    ["TopMetal1",  1805.580,   1350.0],
    ["TopMetal1",  1805.580,   1500.0],
    ["TopMetal1",  1805.580,   1650.0],
    ["TopMetal1",  1805.580,   1800.0],
    ["TopMetal1",  1881.180,    150.0],
    ["TopMetal1",  1881.180,    300.0],
    ["TopMetal1",  1881.180,    450.0],
    ["TopMetal1",  1881.180,    600.0],
    ["TopMetal1",  1881.180,    750.0],
    ["TopMetal1",  1881.180,    900.0],
    ["TopMetal1",  1881.180,   1050.0],
    ["TopMetal1",  1881.180,   1200.0],
    ["TopMetal1",  1881.180,   1350.0],
    ["TopMetal1",  1881.180,   1500.0],
    ["TopMetal1",  1881.180,   1650.0],
    ["TopMetal1",  1881.180,   1800.0],
    ["TopMetal1",  1956.780,    150.0],
    ["TopMetal1",  1956.780,    300.0],
    ["TopMetal1",  1956.780,    450.0],
    ["TopMetal1",  1956.780,    600.0],
    ["TopMetal1",  1956.780,    750.0],
    ["TopMetal1",  1956.780,    900.0],
    ["TopMetal1",  1956.780,   1050.0],
    ["TopMetal1",  1956.780,   1200.0],
    ["TopMetal1",  1956.780,   1350.0],
    ["TopMetal1",  1956.780,   1500.0],
    ["TopMetal1",  1956.780,   1650.0],
    ["TopMetal1",  1956.780,   1800.0],
    ["TopMetal1",  2032.380,    150.0],
    ["TopMetal1",  2032.380,    300.0],
    ["TopMetal1",  2032.380,    450.0],
    ["TopMetal1",  2032.380,    600.0],
    ["TopMetal1",  2032.380,    750.0],
    ["TopMetal1",  2032.380,    900.0],
    ["TopMetal1",  2032.380,   1050.0],
    ["TopMetal1",  2032.380,   1200.0],
    ["TopMetal1",  2032.380,   1350.0],
    ["TopMetal1",  2032.380,   1500.0],
    ["TopMetal1",  2032.380,   1650.0],
    ["TopMetal1",  2032.380,   1800.0],
    ["TopMetal1",  2107.980,    150.0],
    ["TopMetal1",  2107.980,    300.0],
    ["TopMetal1",  2107.980,    450.0],
    ["TopMetal1",  2107.980,    600.0],
    ["TopMetal1",  2107.980,    750.0],
    ["TopMetal1",  2107.980,    900.0],
    ["TopMetal1",  2107.980,   1050.0],
    ["TopMetal1",  2107.980,   1200.0],
    ["TopMetal1",  2107.980,   1350.0],
    ["TopMetal1",  2107.980,   1500.0],
    ["TopMetal1",  2107.980,   1650.0],
    ["TopMetal1",  2107.980,   1800.0],
    ["TopMetal1",  2183.580,    150.0],
    ["TopMetal1",  2183.580,    300.0],
    ["TopMetal1",  2183.580,    450.0],
    ["TopMetal1",  2183.580,    600.0],
    ["TopMetal1",  2183.580,    750.0],
    ["TopMetal1",  2183.580,    900.0],
    ["TopMetal1",  2183.580,   1050.0],
    ["TopMetal1",  2183.580,   1200.0],
    ["TopMetal1",  2183.580,   1350.0],
    ["TopMetal1",  2183.580,   1500.0],
    ["TopMetal1",  2183.580,   1650.0],
    ["TopMetal1",  2183.580,   1800.0],
    ["TopMetal1",  2259.180,    150.0],
    ["TopMetal1",  2259.180,    300.0],
    ["TopMetal1",  2259.180,    450.0],
    ["TopMetal1",  2259.180,    600.0],
    ["TopMetal1",  2259.180,    750.0],
    ["TopMetal1",  2259.180,    900.0],
    ["TopMetal1",  2259.180,   1050.0],
    ["TopMetal1",  2259.180,   1200.0],
    ["TopMetal1",  2259.180,   1350.0],
    ["TopMetal1",  2259.180,   1500.0],
    ["TopMetal1",  2259.180,   1650.0],
    ["TopMetal1",  2259.180,   1800.0],
    ["TopMetal1",  2334.780,    150.0],
    ["TopMetal1",  2334.780,    300.0],
    ["TopMetal1",  2334.780,    450.0],
    ["TopMetal1",  2334.780,    600.0],
    ["TopMetal1",  2334.780,    750.0],
    ["TopMetal1",  2334.780,    900.0],
    ["TopMetal1",  2334.780,   1050.0],
    ["TopMetal1",  2334.780,   1200.0],
    ["TopMetal1",  2334.780,   1350.0],
    ["TopMetal1",  2334.780,   1500.0],
    ["TopMetal1",  2334.780,   1650.0],
    ["TopMetal1",  2334.780,   1800.0],
    ["TopMetal1",  2410.380,    150.0],
    ["TopMetal1",  2410.380,    300.0],
    ["TopMetal1",  2410.380,    450.0],
    ["TopMetal1",  2410.380,    600.0],
    ["TopMetal1",  2410.380,    750.0],
    ["TopMetal1",  2410.380,    900.0],
    ["TopMetal1",  2410.380,   1050.0],
    ["TopMetal1",  2410.380,   1200.0],
    ["TopMetal1",  2410.380,   1350.0],
    ["TopMetal1",  2410.380,   1500.0],
    ["TopMetal1",  2410.380,   1650.0],
    ["TopMetal1",  2410.380,   1800.0],
    ["TopMetal1",  2485.980,    150.0],
    ["TopMetal1",  2485.980,    300.0],
    ["TopMetal1",  2485.980,    450.0],
    ["TopMetal1",  2485.980,    600.0],
    ["TopMetal1",  2485.980,    750.0],
    ["TopMetal1",  2485.980,    900.0],
    ["TopMetal1",  2485.980,   1050.0],
    ["TopMetal1",  2485.980,   1200.0],
    ["TopMetal1",  2485.980,   1350.0],
    ["TopMetal1",  2485.980,   1500.0],
    ["TopMetal1",  2485.980,   1650.0],
    ["TopMetal1",  2485.980,   1800.0],
    ["TopMetal1",  2561.580,    150.0],
    ["TopMetal1",  2561.580,    300.0],
    ["TopMetal1",  2561.580,    450.0],
    ["TopMetal1",  2561.580,    600.0],
    ["TopMetal1",  2561.580,    750.0],
    ["TopMetal1",  2561.580,    900.0],
    ["TopMetal1",  2561.580,   1050.0],
    ["TopMetal1",  2561.580,   1200.0],
    ["TopMetal1",  2561.580,   1350.0],
    ["TopMetal1",  2561.580,   1500.0],
    ["TopMetal1",  2561.580,   1650.0],
    ["TopMetal1",  2561.580,   1800.0],
    ["TopMetal1",  2637.180,    150.0],
    ["TopMetal1",  2637.180,    300.0],
    ["TopMetal1",  2637.180,    450.0],
    ["TopMetal1",  2637.180,    600.0],
    ["TopMetal1",  2637.180,    750.0],
    ["TopMetal1",  2637.180,    900.0],
    ["TopMetal1",  2637.180,   1050.0],
    ["TopMetal1",  2637.180,   1200.0],
    ["TopMetal1",  2637.180,   1350.0],
    ["TopMetal1",  2637.180,   1500.0],
    ["TopMetal1",  2637.180,   1650.0],
    ["TopMetal1",  2637.180,   1800.0],
    ["TopMetal1",  2712.780,    150.0],
    ["TopMetal1",  2712.780,    300.0],
    ["TopMetal1",  2712.780,    450.0],
    ["TopMetal1",  2712.780,    600.0],
    ["TopMetal1",  2712.780,    750.0],
    ["TopMetal1",  2712.780,    900.0],
    ["TopMetal1",  2712.780,   1050.0],
    ["TopMetal1",  2712.780,   1200.0],
    ["TopMetal1",  2712.780,   1350.0],
    ["TopMetal1",  2712.780,   1500.0],
    ["TopMetal1",  2712.780,   1650.0],
    ["TopMetal1",  2712.780,   1800.0],
    ["TopMetal1",  2788.380,    150.0],
    ["TopMetal1",  2788.380,    300.0],
    ["TopMetal1",  2788.380,    450.0],
    ["TopMetal1",  2788.380,    600.0],
    ["TopMetal1",  2788.380,    750.0],
    ["TopMetal1",  2788.380,    900.0],
    ["TopMetal1",  2788.380,   1050.0],
    ["TopMetal1",  2788.380,   1200.0],
    ["TopMetal1",  2788.380,   1350.0],
    ["TopMetal1",  2788.380,   1500.0],
    ["TopMetal1",  2788.380,   1650.0],
    ["TopMetal1",  2788.380,   1800.0],
    ["TopMetal1",  2863.980,    150.0],
    ["TopMetal1",  2863.980,    300.0],
    ["TopMetal1",  2863.980,    450.0],
    ["TopMetal1",  2863.980,    600.0],
    ["TopMetal1",  2863.980,    750.0],
    ["TopMetal1",  2863.980,    900.0],
    ["TopMetal1",  2863.980,   1050.0],
    ["TopMetal1",  2863.980,   1200.0],
    ["TopMetal1",  2863.980,   1350.0],
    ["TopMetal1",  2863.980,   1500.0],
    ["TopMetal1",  2863.980,   1650.0],
    ["TopMetal1",  2863.980,   1800.0],
]
# Generated by scripts/power_sources.py: end
