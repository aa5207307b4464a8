# Arugula-BSEG

Arugula-BSEG is the per-flow burst segmenter of a traffic-analytics switch. It takes packet
metadata for 1,024 monitored flows at up to one packet per cycle, cuts each flow's packet
stream into bursts by comparing the gap since the flow's last packet with a per-class
threshold, keeps a four-deep ring of closed bursts per flow, and counts closed bursts in
log2-binned histograms per class. A collector reads a flow's state and ring over a 128-bit
AXI4-Stream port, and software sets thresholds and reads histograms over AXI4-Lite. The block
is one flat level, top `bseg`, implemented on ASAP7 with metal M1 to M7 only, at 900 MHz at
the SS corner, with 11 SRAM macros.

![Floorplan of the final database](doc/bseg_layout.png)

The picture is drawn by `make picture` from the final database of run F10, release 1.0: the
four flow-state macros (blue), the two pairs of burst-list macros (orange) and the three histogram macros
(purple), the placed logic over the rows, the northeast keep-out, the pin edges by interface
and the M6 and M7 straps.

## Targets and measured results

Figures come from run F10 (record `runs/f10_release.rst`), the release run of release 1.0 at
commit `2d37df7`: `make signoff THREADS=8 RECORD=--record` in a fresh clone with an empty
build folder, then `signoff run signoff/bseg.toml --release`, both passing (QUEUE_DEPTH 16).
Run F11 (record `runs/f11_clean_run.rst`) repeated both at commit `1b1094c`, with `make formal`
among the own checks, and rebuilt the same routed, ECO and final databases byte for byte, so
every figure below holds for it too.
Timing rests on the abstract SRAM models, so slack into and out of the macros is an estimate,
and so is the macro power.

| target | required | measured (run F10 at `2d37df7`, the same in F11 at `1b1094c`) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (27 groups passed) and in the release run (28 passed), in F10 and again in F11 |
| core clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0, every mode | +16.5 ps (`func`), +5,510.9 ps (`shift`, 10 ns) |
| hold, SS/TT/FF | slack >= 0 with 8 ps uncertainty | +6.2 ps at FF, +13.6 ps at TT, +18.7 ps at SS |
| clock skew, port skew, clock slew | sign-off bars | 72.3 ps at the registers, 27.6 ps at the port registers, 39.5 ps |
| sustained throughput | 1,000 packets per 1,000 cycles | 1,000 (bench, workload run) |
| placed cells | about 50,000 (limit 100,000) | 49,749 (no fill, decap or tap) |
| utilization | 53% at the outline | 52.99% of the core from the scan netlist; 55.5% final |
| outline | 1.3 : 1, fixed at RTL freeze; die area 51,000 to 51,060 um2 | 257.634 x 198.180 um die, 51,057.9 um2, ratio 1.3000 |
| keep-out | 25 x 25 um northeast, no cells, no M1 to M4 | floorplan check: 0 cells, 0 shapes |
| pin edges | metadata west, collector east, AXI4-Lite and clocks south | floorplan check: 0 misplaced |
| SLVT share | at most 32% of cells | 545 of 49,749 (1.1%) |
| coverage | 90% of lines and branches | 100% lines, 98.6% branches |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 |
| static IR drop per rail | at most 3% | VDD 1.68%, VSS 1.65% (workload power 83.9 mW at TT) |
| grid tracks, final database | at most 30% of M6 and M7 each | M6 14.1%, M7 6.3% |
| routing | no router, antenna or DRC violation beyond a stock block's | 0 router; 0 DRC beyond stock in the deck's windows (seven draws of 104 of 520); the kit states no antenna rules |
| LVS (metal traced to cell pins) | no open or short | 0 opens, 0 shorts |
| layers | M1 to M7 only, no shapes on M8, M9 or their vias | GDS layer audit: none |
| scan | 8 chains, balanced within a domain | 5 x 1,383 and 2 x 1,382 flops on `core_clk`, 401 on `axi_clk`; shift simulation passes on all 8 |
| four-state reset check on the final netlist | no control output unknown | passes: 4,040 checks over 408 cycles |
| histogram pending-carry count | never wraps | proved for all 192 bins, and never more than two carries (`make formal`, runs M8 and F11) |

The SDC sets no clock-path slew limit, so the own clock-slew check does not apply; the sign-off
electrical group holds every pin, clock pins included, to the Liberty limit. The worst paths of
each class, with where their time goes, are in the record of run F8, whose databases are the
same, byte for byte, as F10's.

## What is closed and what is open

**Status: signed off. Release 1.0 is commit `2d37df7` (run F10). Run F11 at commit `1b1094c`,
with the same RTL, constraints and flow scripts, gave SIGNOFF PASS in `make signoff` from an empty
build folder and in the release run, with every own check passing, the histogram proofs
included, and `signoff/pending` is empty.**

Closed:

- Run F11 built every stage again from an empty build folder in a fresh clone at commit
  `1b1094c` and gave SIGNOFF PASS, and every own check passed, `make formal` among them (89
  proof tasks passed and the 7 deliberately false twins failed). Its databases equal F10's.
- Run F10 built every stage from an empty build folder in a fresh clone and gave SIGNOFF PASS
  in both modes (`func` and `shift`) at SS, TT and FF, the die-area goal of the outline
  included. The project's own checks passed on its final database: floorplan and scan targets,
  the four-state reset check and the scan shift simulation on the final netlist, the SLVT
  share, the grid track table, the clock report and the GDS layer audit. The release run on
  the same database passed the release bars (28 groups).
- The four-state reset miss of runs F3 and F4 (`scan_out[4]`) is cured at its cause: every scan
  chain ends on a flop whose synchronous reset takes priority over a clock enable, so it holds
  its reset value while the block is idle (runs F5, F7, F8 and F10).
- The ECO stage no longer overflows in its incremental global route. On a routed database the
  global router counted every net twice, once by its wires and once by its guides; the round
  now removes the wires before the router starts (runs F6, F8 and F10).
- Surviving mutants of the second draw: 102 is caught by the new `high_word` bench run, and 28
  and 101 are proved invisible at the ports by `make formal` (run M5).
- The two-bit pending-carry count of every histogram bin is proved never to wrap, and never to
  hold more than two carries, with both record slots closing in every cycle (runs M7 and M8,
  `make formal`: 29 proof tasks for each of the three histograms pass and every deliberately
  false twin fails). Row `formal_histogram` of `signoff/pending` is removed.
- Hand-off views are built by `make views` from the final database, and the integration notes
  carry the figures of run F10.

Open:

- Mutant 0 of the second draw survives. It turns the flush order of the pending carries into
  plain lowest-first, which shows only when a count wraps, and a cycle model wrapped it only
  with two closes a cycle for about 90 cycles, which the ports do not give (run M5). The proof
  of runs M7 and M8 covers the design's order, not the mutant's.
- The ECO round routes the whole design again. Routing only the touched nets was tried (run
  F6): the detailed router reroutes every regular net of a database that another session
  routed, and with the other nets held as special nets it routed new wires over theirs (206
  shorts in run F7's LVS). That is written in `flow/eco.tcl`.
- The sign-off DRC deck runs on a draw of 104 of the die's 520 windows in every run. On the
  release database the default draw and six more (seeds 2 to 7) passed; their overlap was not
  measured, so the whole die has not been shown clean (records of runs F10 and F11).
- The flow's trimmed extraction rules give 4.6% more wire capacitance than the kit's file on
  the same layout, although every table in them is the kit's (specification, Seven-metal
  stack). The flow's own timing and the hand-off SPEF are therefore a little pessimistic for
  setup against sign-off's, and the hand-off views read hold 3 ps better than sign-off.
- The hand-off views have one SPEF, since the kit's extraction rules have one RC corner and
  sign-off times all three corners on one extraction, and Liberty for the `func` mode only
  (integration notes, Hand-off views).

RTL freeze was declared at commit `8b27d82` (see the specification, RTL freeze), and the RTL
has not changed since. The outline was fixed from its scan netlist: die 257.634 x 198.180 um
(51,057.9 um2), core 255.474 x 196.020 um.

## Using the repository

Tools: the `signoff` command (the project's sign-off, version 1.6d), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Z3 and ABC (for `make formal`),
KLayout with its Python module, GNU make, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.

Test command (what CI runs):

    make ci

This runs `signoff run signoff/bseg.toml --only lock,design,bench,coverage,mutants` and the
four-state reset check with its self-test, beside the flow from synthesis through placement
with the floorplan and scan target check, then `signoff run --early` on the placed database.
It took 22 minutes 10 seconds here through `.ci/run` with an empty `HOME` and `THREADS=4` at
commit `c057760`, beside a full `make signoff` on eight threads and the proofs on six (16 minutes
32 seconds at `6337808` beside one proof job).

`make signoff` builds everything from a clean checkout to GDS and the hand-off views, runs
the whole sign-off and then the project's own checks (floorplan and scan targets, four-state
reset check and scan shift simulation on the final netlist, SLVT share, GDS layer audit, and
`make formal`), and
fails on anything short of SIGNOFF PASS. `make signoff RECORD=--record` also renews
`runs/signoff.csv`. The stages are `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`,
`route`, `eco`, `finish`, `gds` and `views`, each with its database under `build/flow/`; a
stage is redone when the content of its inputs changes. `THREADS` (default 8) pins the thread
count, which is part of every stage's inputs, and `BUILD` names the build folder. Make `build/`
a link to a scratch folder before the first run if the checkout is small. `make formal` runs
the SymbiYosys proofs of the histogram and collector properties and their false twins, 27
minutes with `-j 6` (run M8). After `make signoff`,
`make paths` writes the worst path of each class and the worst slack of each port group at SS
and FF on the sign-off run's parasitics and constraints (`build/signoff/flow/paths_*.txt`).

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
| `formal/` | SymbiYosys proof benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the stack-trimming script |
| `scripts/` | own checks and reports: floorplan and scan targets, four-state reset, scan shift, SLVT share, grid tracks, clock report, path report, GDS layers, layout picture, integration tables |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the sign-off record `signoff.csv` |
