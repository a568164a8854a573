include = ["signoff/ipe_top.limits.toml", "flow/ipe_top/power_sources.toml"]
design = "designs/ipe_top.json"
patience = 4

# the tile macro's views: build/ipe_tile/views (routed tile) or build/ipe_top/views (placed tile)
[vars]
tile_views = "build/ipe_tile/views"
# the tile's view at the fast corner: its min view; the placed tile's early views have only ipe_tile_ff.lib
tile_fast_view = "ipe_tile_ff_min.lib"

[files]
synth = "build/ipe_top/1_synth.v"
odb = "build/ipe_top/6_final.odb"
gds = "build/ipe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipe_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# the hardened relaxation tile, from its routed database
# The fast corner, where hold binds, reads the tile's min view (earliest clock-to-output); the slow and typical
# corners read the max views (latest). Setup at the fast corner is then read with the earliest outputs.
[[macro]]
name = "ipe_tile"
lef = "$tile_views/ipe_tile.lef"
gds = "build/ipe_tile/6_final.gds"
lib = { slow = "$tile_views/ipe_tile_ss.lib", typical = "$tile_views/ipe_tile_tt.lib", fast = "$tile_views/$tile_fast_view" }
report = "build/ipe_tile/signoff_full/report.json"

# scan flops and chains come after synthesis, as in the tile
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the top's own chains are stitched in the layout"

# test controls come from the chip's own flops beside the engine
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# both resets are asynchronous at the pins and reach only their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset pins, each into its own two-flop reset synchronizer"

# register handshake: request level into the core, acknowledge level back
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
stages = 2
reason = "four-phase request level, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_handshake.acknowledge_level"]
stages = 2
reason = "four-phase acknowledge level, held until the request falls"

# held request fields, stable while the request level passes its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_write_data"]
reason = "loaded before the request level rises and copied by the core only after the request synchronizer"

# read data leaves at the port, flagged valid by reg_ack alone
[[crossing]]
scheme = "other"
from = ["u_register_handshake.read_data_held"]
to = ["reg_rdata"]
reason = "loaded before the acknowledge level rises, and sampled by the host only once reg_ack is high, at least two register clock cycles later"

# bits that the interface ignores: a beat's [127:122], and the write data outside CONTROL's run and sweeps
[[allow]]
what = "unread_input"
names = ["md_data[122]", "md_data[123]", "md_data[124]", "md_data[125]", "md_data[126]", "md_data[127]"]
reason = "bits [127:122] of a market-data beat are ignored (interface, market-data beat)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable register is CONTROL, with run in bit 0 and sweeps in bits [3:2]; other bits read 0 and writes to them are ignored (interface, CONTROL)"
