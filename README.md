# Arugula-BSEG

Arugula-BSEG is the per-flow burst segmenter of a traffic-analytics switch. It takes packet
metadata for 1,024 monitored flows at up to one packet per cycle, cuts each flow's packet
stream into bursts by comparing the gap since the flow's last packet with a per-class
threshold, keeps a four-deep ring of closed bursts per flow, and counts closed bursts in
log2-binned histograms per class. A collector reads a flow's state and ring over a 128-bit
AXI4-Stream port, and software sets thresholds and reads histograms over AXI4-Lite. The block
is one flat level, top `bseg`, implemented on ASAP7 with metal M1 to M7 only, at 900 MHz at
the SS corner, with 11 SRAM macros.

![Routed layout](doc/bseg_layout.png)

The picture shows metal M3 to M7 of the final GDS of run F3, drawn by `make picture`. The
grid's M5 and M7 straps run north to south and its M6 straps east to west over the whole core.
Signal wiring is dense over the logic columns (ingress and queues in the west, the lane channel,
the middle region) and sparse over the eleven macros, and the northeast corner is the keep-out.

**Status: not signed off.** The sign-off command passes on the routed design: `make signoff`
from an empty build folder (run F4) gave SIGNOFF PASS with every group in both modes (`func`
and `shift`) at SS, TT and FF, and reproduced run F3 exactly.

The project's own checks are not all met on that database. The four-state reset check on the
final netlist finds `scan_out[4]` unknown after reset, because chain 4 ends on a flop that
reset sets but that loads unknown data again. Ending every chain on a reset flop with a clock
enable cured that on the routed netlist of run F5, but that build's ECO round stopped on
congestion in its incremental global route, so the rule was reverted and the miss stays open.
The scan shift simulation, floorplan and scan targets, SLVT share, grid tracks, clock report
and GDS layer audit pass. Every open item is a row of `signoff/pending`.

RTL freeze was declared at commit `8b27d82` (see the specification, RTL freeze). The outline
was fixed from its scan netlist: die 257.634 x 198.180 um (51,057.9 um2), core 255.474 x
196.020 um.

## Targets and measured results

Figures come from runs F3 and F4 (records in `runs/`), which built the design in an empty
folder with the scripts of commit `238a4b5` (QUEUE_DEPTH 16) and gave identical netlists and
sign-off figures. The RTL, constraints and flow scripts of the current commit are those of
`238a4b5`. Timing rests on the abstract SRAM models, so slack into and out of the macros is
an estimate, and so is the macro power.

| target | required | measured (F3, F4) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (F4: 29 groups passed, 5 not applicable) |
| core clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0, every mode | +21.9 ps (`func`), +1,076.8 ps (`shift`, 10 ns) |
| hold, SS/TT/FF | slack >= 0 with 8 ps uncertainty | +8.3 ps at FF, +13.8 ps at TT, +18.2 ps at SS |
| clock skew, port skew | sign-off bars | 66.5 ps at the registers, 28.2 ps at the port registers |
| sustained throughput | 1,000 packets per 1,000 cycles | 1,000 (bench, workload run) |
| placed cells | about 50,000 (limit 100,000) | 49,856 (no fill, decap or tap) |
| utilization | 53% at the outline | 52.99% of the core from the scan netlist; 55.5% final |
| outline | 1.3 : 1, fixed at RTL freeze | 257.634 x 198.180 um die, ratio 1.3000 |
| keep-out | 25 x 25 um northeast, no cells, no M1 to M4 | floorplan check: 0 cells, 0 shapes |
| SLVT share | at most 32% of cells | 560 of 49,856 (1.1%) |
| coverage | 90% of lines and branches | 100% lines, 98.6% branches |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 |
| static IR drop per rail | at most 3% | VDD 1.68%, VSS 1.65% (workload power 83.9 mW at TT) |
| grid tracks, final database | at most 30% of M6 and M7 each | M6 14.1%, M7 6.3% |
| routing | no router, antenna or DRC violation beyond a stock block's | 0 router, 0 DRC beyond stock; the kit states no antenna rules |
| LVS (metal traced to cell pins) | no open or short | 0 opens, 0 shorts |
| layers | M1 to M7 only, no shapes on M8, M9 or their vias | GDS layer audit: none |
| scan | 8 chains, balanced within a domain | 7 x 1,382 or 1,383 flops on `core_clk`, 401 on `axi_clk`; shift simulation passes on all 8 |
| four-state reset check on the final netlist | no control output unknown | fails: `scan_out[4]` unknown in 395 cycles |

The SDC sets no clock-path slew limit, so the own clock-slew check does not apply; the sign-off
electrical group holds every pin, clock pins included, to the Liberty limit (worst clock slew
42.2 ps).

## Using the repository

Tools: the `signoff` command (the project's sign-off, version 1.6d), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, GNU make,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`,
used in place.

Test command (what CI runs):

    make ci

This runs `signoff run signoff/bseg.toml --only lock,design,bench,coverage,mutants` and the
four-state reset check with its self-test, beside the flow from synthesis through placement
with the floorplan and scan target check, then `signoff run --early` on the placed database.
It took 15 minutes 53 seconds here with `THREADS=4`, beside other runs.

`make signoff` builds everything from a clean checkout to GDS and the hand-off views, runs
the whole sign-off and then the project's own checks (floorplan and scan targets, four-state
reset check and scan shift simulation on the final netlist, SLVT share, GDS layer audit), and
fails on anything short of SIGNOFF PASS. `make signoff RECORD=--record` also renews
`runs/signoff.csv`. The stages are `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`,
`route`, `eco`, `finish`, `gds` and `views`, each with its database under `build/flow/`; a
stage is redone when the content of its inputs changes. `THREADS` (default 8) pins the thread
count, which is part of every stage's inputs, and `BUILD` names the build folder. Make `build/`
a link to a scratch folder before the first run if the checkout is small.

Hand-off views (`make views`), all in `build/flow/views/`: `bseg.gds`, `bseg.odb`, `bseg.v`
and `bseg.spef` copied from the final stage, `bseg_func.sdc` and `bseg_shift.sdc`, the abstract
`bseg.lef`, and `bseg_SS.lib`, `bseg_TT.lib` and `bseg_FF.lib` for the `func` mode. The
integration notes describe them and what they leave out. The stack-trimming script is
`flow/trim_stack.py`, the layer audit `scripts/gds_layer_audit.py`; the per-layer track table
(`grid_tracks.txt`), the clock report (`clock_report.txt`) and the sign-off's IR report
(`build/signoff/flow/ir/`) come with the run.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers name the kit's macros and cells |
| `tb/` | testbench, reference model, plain-write macro models |
| `tests/` | the project's own check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the stack-trimming script |
| `scripts/` | own checks and reports: floorplan and scan targets, four-state reset, scan shift, SLVT share, grid tracks, clock report, GDS layers, layout picture, integration tables |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the sign-off record `signoff.csv` |
