include = ["signoff/ipe_top.limits.toml", "flow/ipe_top/power_sources.toml"]
design = "designs/ipe_top.json"
patience = 4

# the tile macro's views: build/ipe_tile/views (routed tile) or build/ipe_top/views (placed tile)
[vars]
tile_views = "build/ipe_tile/views"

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
[[macro]]
name = "ipe_tile"
lef = "$tile_views/ipe_tile.lef"
gds = "build/ipe_tile/6_final.gds"
lib = { slow = "$tile_views/ipe_tile_ss.lib", typical = "$tile_views/ipe_tile_tt.lib", fast = "$tile_views/ipe_tile_ff.lib" }
report = "build/ipe_tile/signoff_full/report.json"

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
