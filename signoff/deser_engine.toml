# deser_engine: the decode engine partition, hardened once and placed four times

include = "signoff/deser_engine.limits.toml"
design = "designs/deser_engine.json"

[files]
synth = "build/flow/deser_engine/1_synth.v"
odb = "build/flow/deser_engine/9_final.odb"
gds = "build/flow/deser_engine/9_final.gds"

# The kit's 18 nm floor of M1 to M3 spacing at every edge, which the flow's
# KLayout deck does not judge where a gap meets a short edge
[decks]
own = ["scripts/spacing_floor.drc"]

# Kit macros, simulated by the project's models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The descriptor store's macro: the engine is tested inside the top, whose
# RTL the engine's bench builds too
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# Hand-off views, written from the final database by make engine-abstract
# with ABSTRACT_SOURCE=9_final, one corner a session
[[rebuilt]]
committed = "views/deser_engine/deser_engine.lef"
built = "build/flow/deser_engine/deser_engine.lef"

[[rebuilt]]
committed = "views/deser_engine/deser_engine_*.lib"
built = "build/flow/deser_engine/deser_engine_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/deser_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deser_engine.shift.sdc"]

# Port budgets, taken from the top. Every input is driven by a top register
# over a channel wire of up to about 300 um with repeaters, so the outside
# part is the same 470 ps (40% of the period) as the ingress port's. Every
# output is registered in the engine and crosses the same wires to a top
# register: 590 ps (half the period) is left outside for the wire and the
# top's setup.
[[timing.port]]
name = ["rst_n", "cfg_*", "in_*", "desc_*", "wc_*", "bist_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]

# The scan ports at half the period while the chains are idle; the SDC gives
# scan_en 738 ps, since it reaches the engine through the top's tree
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Shift mode as at the top: 4 ns outside for the chains, 40% for the rest
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Top buffers drive every engine input; outputs see the top's wire and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan chains are stitched in the layout; the RTL has the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones and chains are stitched after placement"

# Inputs the engine does not read
[[allow]]
what = "unread_input"
names = ["desc_resp_data[24]", "desc_resp_data[25]", "desc_resp_data[26]", "desc_resp_data[27]"]
reason = "bits 27:24 of the lower descriptor of a refill half are reserved in both descriptor formats and carry no information"

[[allow]]
what = "unread_input"
names = ["in_bytes[4]"]
reason = "a quarter holds 1 to 16 bytes and the beat buffer keeps the count less one in four bits, which bit 4 never changes"

[[allow]]
what = "unread_input"
names = ["in_first"]
reason = "the engine takes the first quarter that an idle context receives as its job header, so the flag repeats what the scheduler's mode of that context already gives"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no reset synchronizer or clock mux for test_mode to bypass; the port keeps the scan interface alike at both levels"
