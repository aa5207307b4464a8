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

The picture shows the routed design of run R1: the west column holds ingress and
queues, then the flow-state macros with the lane channel between them, the histogram macros
and middle logic, and the burst-list macros to the east. The northeast corner is the keep-out.

**Status: not signed off.** Closed: the RTL with its bench (all eight runs pass, one packet a
cycle sustained), coverage and mutants, and the placed design at the real clock (setup met at SS
with ideal clocks, floorplan and scan targets held, early sign-off passing). The design is also
routed with no router violation and no antenna violation (run R1); by the flow's own extraction
it meets setup at SS by 10.2 ps and misses hold at FF by 0.1 ps, and the sign-off command's
timing group on that database (run T1) passes slack, corners and clocks in both modes at SS, TT
and FF (setup +17.4 ps, hold +0.09 ps). Open: 11 macro clock-tap nets without parasitics, three
pins 11 ps over the slew limit, the GDS, the rest of the sign-off run and the project's checks
on the final netlist and GDS. Every open item is a
row of `signoff/pending`. RTL freeze has not been declared.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`), made with the RTL and
flow of commit `ec7d110` (QUEUE_DEPTH 16) and, for C1, the clock-tree script of `2af1e22`; R1 used the routing script of `f07ce10`. The
scan-stitch fix of `6be2eb3` came after P2 and C1. The first placement P0 and run M2 used depth 12.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.111 ns, setup slack >= 0 | placed: worst setup slack +20.4 ps (ideal clocks) | P2 |
| placed timing within 5% of the period | >= -55 ps | +20.4 ps | P2 |
| sustained throughput | 1,000 packets per 1,000 cycles | 1,000 (bench, workload run) | B1 |
| placed cells | about 50,000 (limit 100,000) | 42,944 before the clock tree, QUEUE_DEPTH 16 | P2 |
| utilization | 53% | 52.99% at floorplan | P2 |
| outline | 1.3 : 1 | 257.6 x 198.2 um die | P2 |
| SLVT share | at most 32% of cells | 528 of 49,506 cells (1.1%), routed | R1 |
| coverage | 90% lines and branches | 100% lines, 98.6% branches | M3 |
| early sign-off of the placed database | sdc, constrained, exceptions, taps pass | all pass, SIGNOFF PARTIAL | E1 |
| mutants | 85% of 30, 70% of 20 control | 28 of 30 (93.3%), 20 of 20 | M3 |
| setup/hold, routed, flow's own extraction (func only) | slack >= 0 | setup +10.2 ps at SS, hold -0.1 ps at FF | R1 |
| setup/hold in every mode and corner, sign-off | slack >= 0 | setup +17.4 ps, hold +0.09 ps (func and shift, SS/TT/FF); 11 macro clock-tap nets lack parasitics | T1 |
| static IR drop per rail | 3% | not yet run | |
| grid tracks on M6 and M7 | at most 30% each | M6 14.1%, M7 6.3% (final database of R1) | R1 |
| routing | no router or antenna violation | 0 and 0 | R1 |
| placed cells, routed | about 50,000 | 49,506 (no tap, fill or decap) | R1 |
| layers | M1 to M7 only, no M8/M9 shapes in the GDS | not yet run | |
| DRC and LVS | no class beyond a stock block's | not yet run | |

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, GNU make, Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.

Test command (what CI runs):

    make ci

This runs `signoff run signoff/bseg.toml --only lock,design,bench,coverage,mutants`, the
four-state reset check, the flow through placement with the floorplan and scan target check,
and `signoff run --early` on the placed database. It takes about 30 minutes on 8 threads
(about 6 for the function checks and 20 for synthesis to placement), over the 20-minute aim.

Other targets: `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish`,
`gds`, and `make signoff`, which builds everything from a clean checkout and runs the whole
sign-off and the project's own checks. `THREADS` (default 8) pins the thread count. Make
`build/` a link to a scratch folder before the first run if the checkout is small.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers name the kit's macros and cells |
| `tb/` | testbench, reference model, plain-write macro models |
| `tests/` | the project's own check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the stack-trimming script |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan shift, SLVT share, grid tracks, GDS layers |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
