# MACROS
[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latch are inserted by the layout flow after the floorplan"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the negative-level lockup latch where a scan chain passes from hclk flops to clk flops"

[[allow]]
what = "unread_input"
names = [
    "bundle_data[77]", "bundle_data[78]", "bundle_data[79]", "bundle_data[96]", "bundle_data[97]", "bundle_data[98]",
    "bundle_data[99]", "bundle_data[111]", "bundle_data[112]", "bundle_data[113]", "bundle_data[114]", "bundle_data[115]",
    "bundle_data[116]", "bundle_data[117]", "bundle_data[118]", "bundle_data[119]", "bundle_data[120]", "bundle_data[121]",
    "bundle_data[122]", "bundle_data[123]", "bundle_data[124]", "bundle_data[125]", "bundle_data[126]", "bundle_data[127]",
    "bundle_data[128]", "bundle_data[129]", "bundle_data[130]", "bundle_data[131]", "bundle_data[132]", "bundle_data[133]",
    "bundle_data[134]", "bundle_data[135]", "bundle_data[136]", "bundle_data[137]", "bundle_data[138]", "bundle_data[139]",
    "bundle_data[140]", "bundle_data[141]", "bundle_data[142]", "bundle_data[143]", "bundle_data[144]", "bundle_data[145]",
    "bundle_data[146]", "bundle_data[147]", "bundle_data[148]", "bundle_data[149]", "bundle_data[150]", "bundle_data[151]",
    "bundle_data[152]", "bundle_data[153]", "bundle_data[154]", "bundle_data[155]", "bundle_data[156]", "bundle_data[157]",
    "bundle_data[158]", "bundle_data[159]", "bundle_data[160]", "bundle_data[161]", "bundle_data[162]", "bundle_data[163]",
    "bundle_data[164]", "bundle_data[165]", "bundle_data[166]", "bundle_data[167]", "bundle_data[168]", "bundle_data[169]",
    "bundle_data[170]", "bundle_data[171]", "bundle_data[172]", "bundle_data[173]", "bundle_data[174]", "bundle_data[175]",
    "bundle_data[176]", "bundle_data[177]", "bundle_data[178]", "bundle_data[179]", "bundle_data[180]", "bundle_data[181]",
    "bundle_data[182]", "bundle_data[183]", "bundle_data[184]", "bundle_data[185]", "bundle_data[186]", "bundle_data[187]",
    "bundle_data[188]", "bundle_data[189]", "bundle_data[190]", "bundle_data[191]",
]
reason = "reserved bundle bits, which the interface specification declares ignored"

[[allow]]
what = "unread_input"
names = [
    "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]",
    "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]",
    "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]",
    "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
    "hburst", "hprot", "htrans[0]",
]
reason = "AHB-Lite fields that the slave does not decode: it ignores address bits above its 2 KB window, serves bursts as single transfers, and needs only htrans[1] to tell NONSEQ and SEQ from IDLE and BUSY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_request_fifo.write_gray", "u_ahb.u_request_fifo.read_gray", "u_ahb.u_request_fifo.flush_request", "u_ahb.u_request_fifo.request_phase", "u_ahb.u_request_fifo.flush_ack", "u_ahb.u_request_fifo.ack_phase", "u_ahb.u_request_fifo.reset_request", "u_ahb.u_answer_fifo.write_gray", "u_ahb.u_answer_fifo.read_gray", "u_ahb.u_answer_fifo.flush_request", "u_ahb.u_answer_fifo.request_phase", "u_ahb.u_answer_fifo.flush_ack", "u_ahb.u_answer_fifo.ack_phase", "u_ahb.u_answer_fifo.reset_request"]
reason = "Gray-coded pointers and the flush handshake with its phase bits of the bus port's two crossing FIFOs, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_first"]
reason = "the asynchronous core reset enters only the first flop of its reset synchronizer, a chain of plain flops that asserts and releases the core reset at clk edges"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_answer_fifo.u_read_reset_sync.u_first", "u_ahb.u_request_fifo.u_write_reset_sync.u_first"]
reason = "the bus reset reaches the clk side of each crossing FIFO only through a synchronizer, which starts that side's flush"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core"]
reason = "the synchronized core reset reaches the hclk side only through synchronizers (the bus port's core-reset flag and each FIFO's reset request)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_request_fifo.entries"]
to = ["u_ahb.req_addr", "u_ahb.req_wdata", "u_ahb.req_write"]
reason = "request FIFO words, read on clk only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_answer_fifo.entries"]
to = ["u_ahb.hrdata"]
reason = "read-answer FIFO words, read on hclk only after the synchronized write pointer shows them written"

# RETIMED REGISTERS
[[retimed]]
registers = ["g_four.g_lane*.u_cmul.*"]
reason = "synthesis re-encodes the carry-save rows that the first multiplier stage registers, so in the four-lane netlist 576 of them differ from the RTL one by one and 23 have no partner; the project's equivalence check proves the netlist equal to the RTL as a whole"

# POWER
[power]
workload = "test=workload"
