# Attribute decoder sign-off settings shared by both speed grades
# The speed grade's configuration sets grade, which picks the core period file,
# and the layout's settings name its files.

# modes
[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories
# The Liberty copies have no power groups, so that the clock-pin energy is not
# counted beside the access power that [power] macro_mw gives each macro.
[[macro]]
name = "fakeram_256x128"
lib = "build/targets/lib/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/targets/lib/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# ports fixed by the interface
[[allow]]
what = "constant_output"
names = [
  "out_data[45]", "out_data[46]", "out_data[47]", "out_data[48]", "out_data[49]", "out_data[50]",
  "out_data[51]", "out_data[52]", "out_data[53]", "out_data[54]", "out_data[55]", "out_data[56]",
  "out_data[57]", "out_data[58]", "out_data[59]", "out_data[60]", "out_data[61]", "out_data[62]",
]
reason = "out_data bits 62:45 are specified as zero in every color word"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
  "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
  "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
  "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "geom_data[48]", "geom_data[49]", "geom_data[50]",
  "geom_data[51]", "geom_data[52]", "geom_data[53]", "geom_data[54]", "geom_data[55]", "geom_data[56]",
  "geom_data[57]", "geom_data[58]", "geom_data[59]", "geom_data[60]", "geom_data[61]", "geom_data[62]",
  "geom_data[63]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]",
]
reason = "reserved bits of the streams and register bits that no register holds, which the interface document says are ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q", "u_reg_file.ack_q", "u_reg_file.irq_level_q"]
reason = "the register port's request level, the core's acknowledge level and the interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside pin, asynchronous to clk, into the core's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clock_ctrl.u_cfg_rst_sync.meta_q", "u_reg_file.u_req_sync.meta_q"]
reason = "outside pin, asynchronous to both clocks, into the register port's reset synchronizer, and through the gate that holds the request level low from the pin's fall into the core's request synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.u_cfg_rst_sync.sync_q"]
reason = "the register port's synchronized reset, which holds the request level low into the core's request synchronizer until the port's reset has cleared the request flop"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write_q", "u_reg_port.hold_addr_q", "u_reg_port.hold_wdata_q"]
reason = "held steady while the request level is high; the core copies them only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data_q"]
reason = "loaded only by a performed read and held until the port has sampled it, because the next read waits for the acknowledge level to fall, which a core reset does not force; the port captures it only once its acknowledge synchronizer shows the acknowledge"

# registers left to the random runs
[[retimed]]
registers = ["u_predictor.fetch_triple_q", "u_predictor.loop_triple_q"]
reason = "the triple weights of the fetch and loop stages are declared with bits 17 down to 1, because bit 0 equals the weight's own bit 0. The comparison pairs their bits one place apart, so bits 1 to 16 differ and bit 17 of the netlist has no partner, although synthesis keeps each bit under its declared number. Synthesis re-encodes no predictor register, and the carry-save pairs and every other predictor register are compared bit by bit. The equivalence run (make equiv) proves the placed netlist equal to the RTL."

# scan ports in functional mode
# They carry no data there, but stay timed on clk with the stream budgets,
# which are tighter than the 2 ns that the scan ports have in test modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
