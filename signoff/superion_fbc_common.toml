# The top level's modes, ports, decks, macros, allowances, inserted ports,
# crossings and the bench's narrow-window goals. signoff/superion_fbc.toml
# includes it, and so does signoff/superion_fbc_eco.toml, the configuration
# of release 1.5's ECOs, which is kept outside the build.
# The flat top holds about 160,000 cells on 6.9 mm2, so each tool gets twice its usual time
patience = 2

[[mode]]
name = "func"
sdc = ["flow/superion_fbc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/superion_fbc/shift.sdc"]

# The scan ports carry nothing in func. They get the GRAM budget so that every port is timed in both modes.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# The kit's extra DRC rules run on one core. With them the partition's DRC
# took 52 minutes on 1.1 mm2 (run record 06). Leave them out at the top, as a
# release run does over 10,000 cells. The partition's own runs keep them.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "scanout_partition"
lef = "build/scanout_partition/scanout_partition.lef"
gds = "build/scanout_partition/final.gds"
lib = { slow = "build/scanout_partition/scanout_partition_slow.lib", typical = "build/scanout_partition/scanout_partition_typ.lib", fast = "build/scanout_partition/scanout_partition_fast.lib" }

[[allow]]
what = "unread_input"
names = ["apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register field is WIN_START at bits 22:0, so no write reads the top nine data bits"

[[allow]]
what = "latch"
names = ["u_recompress.u_decoder.u_reconstruct.gen_history_slot*.slot_value*"]
reason = "the recompression path's decoder lane keeps its pixel history in 32 slots of 30 latches written in place, each slot opened by its own clock gate for the high phase after its load"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement and the RTL ties scan_out low, and both test inputs are 0 in functional use"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n", "apb_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_host_reset.first_stage", "u_host_reset.second_stage", "u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "each pin is asserted asynchronously and released by the two flops of its reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_recompress.u_host_fifo.u_apb_reset_sync.first_stage", "u_recompress.u_host_fifo.u_apb_reset_sync.q"]
modes = ["func"]
reason = "the host FIFO's sync_cell on host_clk that holds host_ready low during an APB reset: the pin clears it asynchronously and its release is synchronized to host_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset_sync bypass takes each pin to every flop of its domain, and the tester holds it inactive while shifting"

# Host FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_recompress.u_host_fifo.write_gray", "u_recompress.u_host_fifo.read_gray"]
reason = "Gray-coded FIFO pointers that change one bit a step, each bit through its own sync_cell"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
to = ["u_recompress.u_host_fifo.u_core_reset_sync.first_stage", "u_recompress.u_host_fifo.u_core_reset_sync.q"]
modes = ["func"]
reason = "the reset sync_cell of the host FIFO's write side: the core reset clears it asynchronously, so that the write side is in reset while the read side is, and its release is synchronized to host_clk"

# The host reset's way into the host FIFO's read side differs between the
# top and release 1.5's ECO configuration, so each names it.

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
to = ["u_registers.g_spares_sync[0].u_spares_sync.first_stage", "u_registers.g_spares_sync[0].u_spares_sync.q", "u_registers.g_spares_sync[1].u_spares_sync.first_stage", "u_registers.g_spares_sync[1].u_spares_sync.q", "u_registers.g_spares_sync[2].u_spares_sync.first_stage", "u_registers.g_spares_sync[2].u_spares_sync.q", "u_registers.g_spares_sync[3].u_spares_sync.first_stage", "u_registers.g_spares_sync[3].u_spares_sync.q", "u_registers.u_active_sync.first_stage", "u_registers.u_active_sync.q", "u_registers.u_copy_sync.first_stage", "u_registers.u_copy_sync.q", "u_registers.u_core_up_sync.first_stage", "u_registers.u_core_up_sync.q"]
modes = ["func"]
reason = "the APB side's spare-count, engine-active and copy synchronizers and its core-up sync_cell: the core reset clears them to the values that their inputs take while the core is in reset, so that the APB side reads the reset state at once, and each releases on apb_clk"

# APB configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_handshake.request", "u_registers.u_handshake.acknowledge", "u_registers.u_handshake.wanted", "u_registers.u_handshake.apb_up"]
reason = "request and acknowledge of the configuration handshake, the core's call for configuration and the APB domain's reset state as levels"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_handshake.held_*"]
reason = "carried configuration and window fields, loaded only while no request is open and captured by the core on the synchronized request"

# Status pulses to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_done_sync.request", "u_registers.u_aborted_sync.request", "u_registers.u_underrun_sync.request", "u_registers.u_done_sync.acknowledge", "u_registers.u_aborted_sync.acknowledge", "u_registers.u_underrun_sync.acknowledge"]
reason = "request and acknowledge levels of the status pulse synchronizers"

# Spare state to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_recompress.spares_gray", "u_recompress.copy_under_way", "u_recompress.engine_active", "u_recompress.home_write"]
reason = "the count of spares in use in Gray code, which changes one bit a step, and the copy, engine-active and home-write flags as levels, each bit through its own sync_cell"

# Narrow windows with spare record slots (design review row R-12)
[[goal]]
figure = "bench_narrow_window_1_px_per_kcycle"
min = 892

[[goal]]
figure = "bench_narrow_window_2_px_per_kcycle"
min = 892

[[goal]]
figure = "bench_narrow_window_4_px_per_kcycle"
min = 892
