# The implementation that every sign-off configuration of the design shares, the 120 MHz levels', their
# ECOs' and the speed grade zbs_150's: macros, port budgets beyond the locked ones, crossings and inserted
# scan. signoff/common.toml (the frozen RTL) and signoff/eco1.common.toml (the RTL with the ECO's patch)
# include it with signoff/modes.toml, their design and faults; signoff/zbs_150.toml includes it with the
# grade's own modes.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# hresetn is released synchronously to hclk, so its recovery and removal are timed like the AHB inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 6.0]

# scan ports: functional mode only sees the last flop of each chain; shift runs at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "sp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "vo_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "step_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]

# the kit's SRAM Liberty states the read-data pins' capacitance limit as 6.4e-14 under a picofarad unit, while
# their delay tables run to 0.064 pF; the SDCs hold these pins to 0.064 pF
[[timing.macro_pin]]
name = ["u_zmem0.u_macro/A_DOUT*", "u_zmem1.u_macro/A_DOUT*", "u_zmem2.u_macro/A_DOUT*", "u_imem0.u_macro/A_DOUT*", "u_imem1.u_macro/A_DOUT*", "u_vmem.u_macro/A_DOUT*", "u_lmem.u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip for its 0.064 pF tables"

# bits that the specification leaves unused: HTRANS[0] tells SEQ from NONSEQ (both served alike) and the
# set-point beat's bits 63 to 40 are reserved
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "sp_data[40]", "sp_data[41]", "sp_data[42]", "sp_data[43]", "sp_data[44]", "sp_data[45]", "sp_data[46]", "sp_data[47]", "sp_data[48]", "sp_data[49]", "sp_data[50]", "sp_data[51]", "sp_data[52]", "sp_data[53]", "sp_data[54]", "sp_data[55]", "sp_data[56]", "sp_data[57]", "sp_data[58]", "sp_data[59]", "sp_data[60]", "sp_data[61]", "sp_data[62]", "sp_data[63]"]
reason = "SEQ is served as NONSEQ, and set-point bits 63 to 40 are reserved and ignored"

# clock-domain crossings: one access at a time crosses by a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_hs.h_req", "u_cdc_hs.c_ack", "u_seq.ready_shift[1]"]
reason = "handshake request and acknowledge, and the compute domain's ready flag, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_hs.hold_write", "u_cdc_hs.hold_addr", "u_cdc_hs.hold_size", "u_cdc_hs.hold_wdata"]
to = ["u_cdc_hs.c_write", "u_cdc_hs.c_addr", "u_cdc_hs.c_size", "u_cdc_hs.c_wdata"]
reason = "held on hclk from the request's rise until the acknowledge; loaded on clk by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_hs.ack_rdata", "u_cdc_hs.ack_err"]
to = ["u_cdc_hs.h_rdata", "u_cdc_hs.resp_err"]
reason = "held on clk while the acknowledge is up; loaded on hclk by the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.sync_meta"]
reason = "the compute reset, asserted and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_frst_sync.sync_meta"]
reason = "the fabric reset brought into the compute domain for the flag of set points lost to a compute reset"

# full scan: flip-flops swapped for scan flip-flops after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted by the layout flow; the RTL ties scan_out low and leaves scan_in unread"

