include = "signoff/chenille.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder; another flow run can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/chenille_chip.v"
odb = "$flow/final/chenille_chip.odb"
gds = "$flow/final/chenille_chip.gds"

# Pad Liberty beside the kit's cells, one view per corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Bond pad from the kit's generator without stacked metals, drawn by flow/bondpad.py
[[macro]]
name = "bondpad_70x70_tm2"
lef = "$flow/bondpad/bondpad_70x70_tm2.lef"
gds = "$flow/bondpad/bondpad_70x70_tm2.gds"
lib = { slow_1p08V_125C = "$flow/bondpad/bondpad_70x70_tm2_slow_1p08V_125C.lib", typ_1p20V_25C = "$flow/bondpad/bondpad_70x70_tm2_typ_1p20V_25C.lib", fast_1p32V_m40C = "$flow/bondpad/bondpad_70x70_tm2_fast_1p32V_m40C.lib" }
model = ["$flow/bondpad/bondpad_70x70_tm2.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# A chip-level case beside the top-level bench: the chip reset with clk stopped, after ENABLE was 1, and the
# frames that arrive before clk runs again (doc/interface.rst, resets; tests/unit/chip_input.mk)
[[extra_bench]]
top = "chip_input_tb"
files = ["tests/unit/chip_input_tb.sv"]
inc = ["tb"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+case=reset_clk_stopped"]

# Scan, stitched at layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after floorplanning and the eight chains are stitched after global placement, from pix_data[7:0] to the scan-out muxes in front of res_data[7:0], which pass the chain ends only while test_mode is high"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches join chain segments on different clock branches, each opening on its launching clock"

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_*_res_data_*/pad", "u_pad_north_04_spi_miso/pad", "u_pad_north_07_irq/pad", "u_pad_north_09_res_valid/pad", "u_pad_north_10_res_clk/pad"]
reason = "each output pad drives the specification's 10 pF board load, above the 2.1 pF and 1.2 ns limits in the pad's Liberty, whose tables reach 30 pF"

# Fill is drawn by the flow, so the kit's density rules apply. The kit's extra rules are left out, as at a
# release of a design this size; over a 3 mm die they take over an hour.
[decks]
density = true
extra_rules = false

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_in.u_write.write_pointer_gray[*]_reg", "u_core.u_pix_in.u_write.write_pointer[4]_reg", "u_core.u_pix_in.u_read.read_pointer_gray[*]_reg", "u_core.u_pix_in.u_read.read_pointer[4]_reg", "u_core.u_pix_in.u_high_bits.toggle_reg", "u_core.u_pix_in.u_high_bits.toggle_seen_reg", "u_core.u_pix_in.u_overflow.toggle_reg", "u_core.u_pix_in.u_overflow.toggle_seen_reg", "u_core.u_spi_slave.read_toggle_reg", "u_core.u_spi_slave.write_toggle_reg", "u_core.u_pix_in.enable_registered_reg"]
reason = "Gray-coded pointers of the pixel FIFO (synthesis merges the top bit of each binary pointer with the Gray one), the request and acknowledge toggles of the pixel events and the SPI strobes, and the registered input enable, each through a two-flop sync_bit; the enable register is cleared by the chip reset alone and its sync_bit has no reset, so a soft reset changes neither"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.soft_reset_reg"]
modes = ["func", "bist"]
reason = "the board reset, asserted at any time, and the soft reset joined to it, each released through a two-flop reset_sync in the receiving domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset bypasses its synchronizers and reaches every flop directly, and the tester asserts and releases rst_n only with clk stopped low (doc/scan.rst, start-up), so no clk edge meets its change; with scan_en free the capture paths from it are searched too"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_in.u_write.entries[*]_reg"]
reason = "pixel FIFO words, read in clk only behind the synchronized write pointer; the entry at the write pointer takes the pins at every pix_clk edge until the pointer moves past it at the edge that keeps its word, and is then stable for the two clk edges of the pointer's synchronizer before it is read"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.write_address[*]_reg", "u_core.u_spi_slave.write_data[*]_reg", "u_core.u_spi_slave.command_address[*]_reg"]
reason = "SPI holding registers, sampled in clk only at the strobe that the synchronized toggle gives, at least two core cycles after they changed"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.read_data[*]_reg"]
to = ["u_core.u_spi_slave.miso_shift[*]_reg"]
reason = "the read word is held by regs from the core edge after the read strobe and sampled by spi_sclk at edge 16 of the transfer, at least 280 ns later; the bench reads every register at the 25 MHz SPI rate"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_core_reset_sync.stage2_reg"]
reason = "the SPI shifter is cleared by the synchronized core reset, whose release is asynchronous to spi_sclk; a transfer that overlaps the release never writes, because its bit count starts at the first edge after the release and spi_cs_n rises before edge 32"

# Register names that synthesis changes
[[retimed]]
registers = ["u_core.u_labeler.u_sequencer.u_window.slot_ball*", "u_core.u_labeler.u_sequencer.u_window.slot_void*", "u_core.u_labeler.u_ball_merges.into_label*", "u_core.u_labeler.u_void_merges.into_label*", "u_core.u_labeler.u_output.u_bundles.entries*"]
reason = "synthesis flattens these unpacked arrays of labels into one vector each (slot_ball[0][0] to slot_ball[0][26] for the three 9-bit words), so only their first word pairs with the RTL's registers by name; the output bundle FIFO, whose words each have a clock gate, comes out as one vector entries[0] to entries[511]"

# Hand-off views, committed from the run that the README names and built again by every make signoff
[[rebuilt]]
committed = "handoff/chenille_chip.lef"
built = "build/flow/handoff/chenille_chip.lef"

[[rebuilt]]
committed = "handoff/chenille_chip_*.sdc"
built = "build/flow/handoff/chenille_chip_*.sdc"

[[rebuilt]]
committed = "handoff/chenille_chip_*.lib"
built = "build/flow/handoff/chenille_chip_*.lib"
