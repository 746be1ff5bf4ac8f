include = "signoff/ceroxylon.limits.toml"
design = "design.json"

# The partition's views: the routed ones, or those of its scan database for an early run.
[vars]
pair_views = "build/flow/cx_pair/views"

[files]
synth = "build/flow/ceroxylon/synth.v"
odb = "build/flow/ceroxylon/final.odb"
gds = "build/flow/ceroxylon/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ceroxylon.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceroxylon.sdc"]

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"
model = ["tb/models/RM_IHPSG13_2P_64x32_c2.sv", "build/models/RM_IHPSG13_2P_64x32_c2_kit.v"]

[[macro]]
name = "cx_pair"
lef = "$pair_views/cx_pair.lef"
gds = "build/flow/cx_pair/final.gds"
lib = { slow = "$pair_views/cx_pair_slow.lib", typical = "$pair_views/cx_pair_typ.lib", fast = "$pair_views/cx_pair_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; functional mode holds scan_en and test_mode low"

[[coverage.exclude]]
module = "cx_pair_update"
text = ["valid_level ? STEP_W"]
reason = "unused symbol codes are replaced by 0 at the top's input register, so the update never sees one"

# PORTS
# In shift every clock runs at 25 MHz, and the data ports keep their
# functional budgets, which are far inside the 40 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports carry data only in shift. In functional mode they keep a
# tenth of the period outside, and the SDC times them in shift only.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_eng_n", "rst_sym_n", "rst_reg_n"]
reason = "outside reset pins; each enters its own domain's reset synchroniser and the blocked-level synchronisers of the domains that receive from it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_binary[3]", "u_fifo.read_gray", "u_fifo.read_binary[3]"]
reason = "Gray pointers of the symbol FIFO; synthesis merges the top bit of each Gray pointer with that of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["g_pair[*].u_replica.written", "g_pair[*].u_replica.late_toggle"]
reason = "written flag of each ping-pong half and the late-event toggle, each changing once a block"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.engine_ack"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_eng_up.up", "u_reset.u_sym_up.up", "u_reset.u_reg_up.up", "u_up_west.q"]
reason = "up flags of each domain, levels that change only around a reset"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
reason = "scan data inputs, untimed in functional mode by the SDC's false path; scan_en held low there deselects every scan input, and the testbench drives them with noise in every functional run"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "a FIFO word is read only once the synchronised write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["g_pair[*].u_error.hold_err", "g_pair[*].u_error.hold_bit"]
reason = "the error hold register is copied at the block start, which follows from the FIFO's write-pointer synchroniser, and stays unchanged for 16 more periods"

[[crossing]]
scheme = "qualified"
from = ["g_pair[*].u_replica.g_half[*].data"]
reason = "a ping-pong half is read only after its written flag has passed the synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_we", "u_reg_port.access_wdata"]
reason = "address, direction and write data are held while the request is high and taken after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.engine_rdata"]
reason = "read data is held while the acknowledge is high and taken after the acknowledge synchroniser"
