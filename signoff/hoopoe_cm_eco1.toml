include = "signoff/hoopoe_cm.limits.toml"
name = "hoopoe_cm-$revision-eco1"
design = "eco/design.json"

# ECO 1 on the routed layout of release 1.1's base revision by default; the reduced revision runs with
# -D revision=reduced
[vars]
revision = "base"

[files]
synth = "build/eco/synth/hoopoe_cm.v"
def = "build/layout/$revision-eco1/8_final.def"
gds = "build/layout/$revision-eco1/hoopoe_cm.gds"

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
# cells does; they ran clean on their own on both revisions of runs/signoff-3.rst
[decks]
extra_rules = false

# a metal-only change: every cell, place, pin and base layer of release 1.1's routed layout, and its clock tree,
# whose sinks already hold the spare flop
[frozen]
start = "build/layout/$revision/8_final.def"
keep = ["ports", "pins", "outline", "base_layers", "placement", "clock_tree"]
reason = "ECO 1 is made in metal alone, with spare cells that release 1.1 placed, which keep their names"

# targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# release 1.1's hand-made faults, planted in its RTL and carried into the patched copy
[[fault]]
patch = "tests/faults/share_eta_zero.patch"
build = "make eco-rtl"
fails = "bench:run/test=muons"

[[fault]]
patch = "tests/faults/share_eta_count.patch"
build = "make eco-rtl"
fails = "bench:run/test=muons"

[[fault]]
patch = "tests/faults/share_phi_zero.patch"
build = "make eco-rtl"
fails = "bench:run/test=muons"

[[fault]]
patch = "tests/faults/share_phi_count.patch"
build = "make eco-rtl"
fails = "bench:run/test=muons"

[[fault]]
patch = "tests/faults/tables_reset_value.patch"
build = "make eco-rtl"
fails = "bench:run/test=reset_main"

[[fault]]
patch = "tests/faults/tables_data_bit.patch"
build = "make eco-rtl"
fails = "bench:run/test=reset_main"

[[fault]]
patch = "tests/faults/tables_write_never.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/tables_write_always.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/tables_address.patch"
build = "make eco-rtl"
fails = "bench:run/test=packets"

[[fault]]
patch = "tests/faults/tables_no_reset.patch"
build = "make eco-rtl"
fails = "bench:run/test=reset_main"

[[fault]]
patch = "tests/faults/tables_record.patch"
build = "make eco-rtl"
fails = "bench:run/test=reset_main"

# faults of the overflow report's logic, which the mutant draw does not reach, planted in the patched copy
[[fault]]
patch = "eco/faults/report_data_bit.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "eco/faults/report_eta_only.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "eco/faults/report_late.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "eco/faults/report_parity.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "eco/faults/report_phi_only.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "eco/faults/report_record.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "eco/faults/report_ungated.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "eco/faults/report_write_never.patch"
fails = "bench:run/test=overflow"
