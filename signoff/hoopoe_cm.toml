include = "signoff/hoopoe_cm.limits.toml"
name = "hoopoe_cm-$revision"
design = "design.json"

# base outline by default; the reduced outline runs with -D revision=reduced
[vars]
revision = "base"

[files]
synth = "build/synth/hoopoe_cm.v"
def = "build/layout/$revision/8_final.def"
gds = "build/layout/$revision/hoopoe_cm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_fifo.u_write_pointer.gray_count", "u_config.u_fifo.u_read_pointer.gray_count"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_drop_counter.u_count.gray_count"]
reason = "Gray-coded dropped-packet count, one bit changes per drop"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_fifo.gen_entry*.entry_word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_pin_q"]
modes = ["func"]
reason = "the main reset, registered at its pin, enters the command domain through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_rst_n"]
reason = "asynchronous command reset, through a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload"

# the extra rules take over an hour for each revision, so whole runs leave them out as a release of over 10,000
# cells does
[decks]
extra_rules = false

# both revisions keep the logic and ports of the base revision's scanned netlist; buffers, sizes and the clock tree
# are the layout's own
[frozen]
start = "build/layout/base/2_scan.v"
keep = ["ports", "logic"]
except = ["spare_*"]
reason = "the spare cells are added by the layout after the scanned netlist is written; their inputs are tied and their outputs open"

# release 1.3: the workload power 10% below release 1.2's lower figure (29.58 mW), and the margins that release 1.2
# held: setup at the floor of a later metal-only change, hold met, latency unchanged
[[goal]]
figure = "power_mw"
max = 26.6

[[goal]]
figure = "setup_slack_ns"
min = 0.9

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "bench_min_latency_cycles"
min = 18

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# hand-made faults of the sorter's shared-road flags and of the TABLES register, which the mutant draw does not reach
[[fault]]
patch = "tests/faults/share_eta_zero.patch"
fails = "bench:run/test=muons"

[[fault]]
patch = "tests/faults/share_eta_count.patch"
fails = "bench:run/test=muons"

[[fault]]
patch = "tests/faults/share_phi_zero.patch"
fails = "bench:run/test=muons"

[[fault]]
patch = "tests/faults/share_phi_count.patch"
fails = "bench:run/test=muons"

[[fault]]
patch = "tests/faults/tables_reset_value.patch"
fails = "bench:run/test=reset_main"

[[fault]]
patch = "tests/faults/tables_data_bit.patch"
fails = "bench:run/test=reset_main"

[[fault]]
patch = "tests/faults/tables_write_never.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tables_write_always.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tables_address.patch"
fails = "bench:run/test=packets"

[[fault]]
patch = "tests/faults/tables_no_reset.patch"
fails = "bench:run/test=reset_main"

[[fault]]
patch = "tests/faults/tables_record.patch"
fails = "bench:run/test=reset_main"

# the overflow report's hand-made faults (ECO 1 of release 1.2, now in the RTL)
[[fault]]
patch = "tests/faults/report_data_bit.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/faults/report_eta_only.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/faults/report_late.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/faults/report_parity.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/faults/report_phi_only.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/faults/report_record.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/faults/report_ungated.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/faults/report_write_never.patch"
fails = "bench:run/test=overflow"
