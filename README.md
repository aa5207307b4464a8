# Arugula-BSEG

Arugula-BSEG is the per-flow burst segmenter of a traffic-analytics switch. It takes packet
metadata for 1,024 monitored flows at up to one packet per cycle, cuts each flow's packet
stream into bursts by comparing the gap since the flow's last packet with a per-class
threshold, keeps a four-deep ring of closed bursts per flow, and counts closed bursts in
log2-binned histograms per class. A collector reads a flow's state and ring over a 128-bit
AXI4-Stream port, and software sets thresholds and reads histograms over AXI4-Lite. The block
is one flat level, top `bseg`, implemented on ASAP7 with metal M1 to M7 only, at 900 MHz at
the SS corner, with 11 SRAM macros.

Release 1.1 bins the size histogram at offset 10 (131,072 bytes and more in bin 7, where
release 1.0 had 8,192) and adds the read-only field REVISION to CONFIG bits 15:8. The change
was made as an ECO on release 1.0's final database (specification, Release 1.1:
size-histogram ECO). Release 1.0's RTL, testbench, constraints and flow scripts are unchanged,
and `make` still rebuilds its database.

A 1 GHz grade of release 1.1 is in progress: release 1.1's RTL and bench unchanged, on release
1.0's outline, keep-out and pins, built by the same scripts with its own settings
(`grades/1ghz/`, specification, 1 GHz grade). It is not signed off and not released. Its best
database (run A4) has SIGNOFF PASS from `signoff/bseg_1ghz.toml` at 1.000 ns, and its own
checks pass on it, the clock slew at every clock-tree pin included (see below).

![Floorplan of the final database](doc/bseg_layout.png)

The picture is drawn by `make picture` from the final database of release 1.1 (run F12): the
four flow-state macros (blue), the two pairs of burst-list macros (orange) and the three histogram macros
(purple), the placed logic over the rows, the northeast keep-out, the pin edges by interface
and the M6 and M7 straps.

## Targets and measured results

Figures of release 1.1 come from run F12 (record `runs/f12_release_1_1.rst`): `make signoff
THREADS=8 RECORD=--record` in a fresh clone of commit `86843a4` with an empty build folder,
which built release 1.0 and the ECO and judged both, then `signoff run
signoff/bseg_size_bins.toml --release`. Timing, power and clock figures come from run X2
(record `runs/x2_signoff_rules.rst`, commit `e6385f2`), which judged the same databases again
with sign-off extracting on the flow's seven-layer rules. The `shift` mode's figures come
from run T2 (record `runs/t2_scan_en_timing.rst`): both releases rebuilt byte for byte from an
empty build folder at commit `72f3434`, judged again by sign-off with `scan_en` free in the
`shift` mode, and `make scan_en_paths` at commit `a749c43`. Run B1 (record
`runs/b1_eco_views_checkpoints.rst`) rebuilt both final databases byte for byte again with
`make eco_views` alone from an empty build folder at commit `bef7748`, and sign-off and
`make scan_en_paths` gave the same figures. Timing rests on the abstract SRAM
models, so slack into and out of the macros is an estimate, and so is the macro power.

| target | required | measured (run F12, release 1.1) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (28 groups passed, release 1.0 beside it with 27) and in the release run (29 passed); again in runs T2 and B1 (29 passed, release 1.0 28) |
| core clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0, every mode | +10.1 ps (`func`, run X2), +2,568.0 ps (`core_clk` in `shift`, 10 ns, run T2) |
| hold, SS/TT/FF | slack >= 0 with 8 ps uncertainty | +6.1 ps at FF, +14.0 ps at TT, +20.2 ps at SS (run X2) |
| `scan_en` to every SE pin and clock-gate test enable, `shift` mode | 4 ns input budget at 10 ns, setup at SS and hold at FF | 10,080 SE pins and 80 gate enables timed; setup +2,568.0 ps at SS, hold +31.4 ps at FF (run T2) |
| clock skew, port skew, clock slew | sign-off bars | 73.3 ps at the registers, 28.6 ps at the port registers in `func` (run X2), 36.8 ps in `shift` (run T2), 40.3 ps |
| sustained throughput | 1,000 packets per 1,000 cycles | 1,000 (bench, workload run of the patched design) |
| placed cells | about 50,000 (limit 100,000) | 49,783 (no fill, decap or tap) |
| utilization | 53% at the outline | 52.99% of the core from the scan netlist, as release 1.0 |
| outline, keep-out, pin edges | fixed at RTL freeze | unchanged: floorplan check passes on the ECO's final database, frozen outline, pins and pin order pass |
| SLVT share | at most 32% of cells | 545 of 49,783 (1.1%) |
| coverage | 90% of lines and branches | 100% lines, 98.6% branches (patched design) |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 (patched design) |
| static IR drop per rail | at most 3% | VDD 1.68%, VSS 1.65% (workload power 84.0 mW at TT, run X2) |
| grid tracks, final database | at most 30% of M6 and M7 each | M6 14.1%, M7 6.3% |
| routing | no router, antenna or DRC violation beyond a stock block's | 0 router; 0 DRC beyond stock in the deck's windows (104 of 520); the kit states no antenna rules |
| LVS (metal traced to cell pins) | no open or short | 0 opens, 0 shorts |
| layers | M1 to M7 only | GDS layer audit: none on M8, M9 or their vias |
| scan | 8 chains, balanced within a domain | 5 x 1,383 and 2 x 1,382 flops on `core_clk`, 401 on `axi_clk`, as release 1.0; shift simulation passes on all 8 |
| four-state reset check on the final netlist | no control output unknown | passes: 4,040 checks over 408 cycles |
| equivalence with the resynthesized patched RTL | proved | 10,084 registers, 173 outputs and 1,200 macro inputs proved equal |
| ECO: cells moved | 0 | 0 |
| ECO: cells added | at most 100 | 92 |
| ECO: cells removed | at most 100 | 58 |
| ECO: nets rerouted | at most 1,000 (about 2% of the nets) | 246 |
| histogram pending-carry count | never wraps | proved for all 192 bins on the patched RTL (`make formal_size_bins`, run M10) and on release 1.0's (`make formal`, runs M8 and F12) |

## 1 GHz grade, run A4 (not signed off)

Figures from `signoff run signoff/bseg_1ghz.toml -D build=build/1ghz -j 8 --record` and `make
GRADE=1ghz -k -j 3 verify_grade THREADS=8` on run A4's final database (record
`runs/a4_grade_root_buffer.rst`), built in a new build folder with the files of commit
`7d9f4a3`. The grade's release run (release 2.0) has not been made.

| target | required | measured (run A4) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 groups passed), with `--record` |
| core clock, setup at SS | 1.000 ns, slack >= 0, every mode | +16.6 ps (`func`, `col_tready` to the collector's skid registers), +3,186.8 ps (`shift`, `scan_en` to the SE pins) |
| hold, SS/TT/FF | slack >= 0 with 8 ps uncertainty | +7.4 ps at FF, +13.7 ps at TT, +13.4 ps at SS |
| clock skew, port skew, clock slew (sign-off bars) | port registers within 50 ps of the mean | 81.2 ps at the registers, 34.0 ps at the port registers in `func` (47.2 ps in `shift`, bar 500 ps), 44.4 ps at the register clock pins |
| clock slew, every clock-tree pin | at most 150 ps at every corner and mode (the grade's SDC) | 129.8 ps at SS, 127.2 ps at TT, 127.1 ps at FF, in both modes, at the register tree's root buffer |
| outline, keep-out, pins, M7 straps | release 1.1's | equal (floorplan check against release 1.1's final database; abstract LEF the same) |
| utilization | reported | 53.23% of the core from the grade's scan netlist (release 1.1: 53.05%, release 1.0: 52.99%) |
| SLVT share | at most 32% of cells | 132 of 48,153 (0.3%) |
| grid tracks, final database | at most 30% of M6 and M7 each | M6 14.1%, M7 6.3% (release 1.0's grid) |
| scan, four-state reset, GDS layers | as the releases | 8 chains (5 x 1,383, 2 x 1,382, 401) shift; 4,040 reset checks pass; no shapes on M8, M9 or their vias |
| function | release 1.1's bench, locked | every bench run passes on RTL and netlists; 1,000 packets per 1,000 cycles; coverage 100% lines, 98.6% branches; mutants 28 of 30, 20 of 20 |
| static IR drop per rail | at most 3% | VDD 1.86%, VSS 1.82% (workload power 90.6 mW at TT) |
| placed cells, routing, DRC, LVS | as the releases | 48,153 (limit 100,000); 0 router violations; 0 DRC beyond stock in the default draw of 104 of 520 windows; 0 opens, 0 shorts |

## What is closed and what is open

**Status: release 1.1 (commit `86843a4`, run F12) is signed off. `make signoff` from an
empty build folder gave SIGNOFF PASS for release 1.0 and for the ECO of release 1.1, with
every own check passing, and the release run of `signoff/bseg_size_bins.toml` passed.
`signoff/pending` is empty. Release 1.0 (commit `2d37df7`, runs F10 and F11) stays signed off,
and its final database is rebuilt byte for byte. Both releases pass again with sign-off
extracting on the seven-layer rules (run X2), and again with `scan_en` timed in the `shift`
mode, on both final databases rebuilt byte for byte from an empty build folder at commit
`72f3434` (run T2), and again on both rebuilt by `make eco_views` alone at commit `bef7748`
(run B1). At commit `7d9f4a3`, after the grade's changes to the shared tree and ECO scripts,
both final databases came out byte for byte once more, so those results stand (run A4). The
1 GHz grade is not signed off: its run A4 has SIGNOFF PASS from the command and
passes its own checks, but its DRC draws and release run have not been made, and
`make signoff`, which now judges the grade beside the releases, has not been run since it
took the grade in.**

Closed:

- `make eco_views` alone builds release 1.0's final database from release 1.0's own
  checkpoint. `make -j 2
  eco_views` from an empty build folder rebuilt both final databases byte for byte, and both
  pass sign-off again (run B1).
- `scan_en` timing (run T2). The `shift` mode no longer holds `scan_en` by case analysis,
  so sign-off times its switch at the 10 ns shift clock with its 4 ns input budget to all
  10,080 SE pins and 80 clock-gate test enables, setup at SS and hold at FF, and the capture
  paths through D too. Both releases pass sign-off again on unchanged databases, and `make
  scan_en_paths`, which `make signoff` runs, shows every sink timed, with at least +2,568.0 ps
  of setup and +31.2 ps of hold.
- The 1 GHz grade's clock slew at SS, `bseg_1ghz:electrical:slew/func/SS` and
  `bseg_1ghz:electrical:slew/shift/SS` (run A4). In run A3 the chip's BUFx4 drove the
  `core_clk` port net 130 um to the two root buffers, whose inputs saw 160.1 and 151.0 ps,
  over the grade's 150 ps limit. A BUFx16f now sits at the pin, inserted once the tree is
  built, and the own check reads at most 129.8 ps at SS, 127.2 ps at TT and 127.1 ps at FF
  over all 12,256 clock-tree pins in both modes.
- The 1 GHz grade's sign-off: run A4 has SIGNOFF PASS from `signoff/bseg_1ghz.toml`
  (slack, clocks with port skew within 50 ps, electrical, function, equivalence, layout and
  decks) at 1.000 ns, with the logic mapped to LVT, a tree with compact sink clusters and a
  buffer at the clock pin, an ECO round that counts minimum input delays from sign-off's FF
  reference, and a flavor swap of 13 cells that counts maximum input delays from sign-off's
  SS reference (runs A1, A3 and A4). It was judged with the current `shift` constraints,
  which time `scan_en`. No RTL change was needed.
- The grade's own checks that pass on run A4: floorplan and scan targets with the outline,
  keep-out, pins and M7 straps held to release 1.1's, four-state reset, scan shift through all
  8 chains, SLVT share, GDS layer audit and clock slew. The histogram proofs on its RTL (87
  proved, 8 false twins fail, `make GRADE=1ghz formal_grade`, 29 minutes at `-j 5`) ran in run
  A3 on the same RTL and were not run again.
- The size-histogram ECO (runs E1, E2 and F12). The patched RTL is resynthesized by release
  1.0's script, the fan-in cones of the seven changed registers are copied into release 1.0's
  final database (92 cells added, reusing 22 equal cells already there), 58 dead gates are
  swept, and no cell of the release moves. Only the 188 nets whose pins changed are routed
  again (246 by sign-off's count), in a scratch session that holds every other net as special
  wiring. Equivalence with the resynthesized netlist, the frozen table (ports, pins, pin
  order, outline, clock tree, placement), the four ECO targets, timing in both modes at SS,
  TT and FF, routing, DRC, LVS, IR drop and power pass, and so do the own checks on the ECO's
  final database (floorplan and scan targets, four-state reset, scan shift, SLVT share, grid
  tracks, GDS layer audit).
- Corner spacing of the partial route (run E2). The scratch router does not check corner
  spacing against held wires, and 11 routed M3 line ends stopped 2 nm short of a held line end
  on the next track. A stage after the splice finds them with the router's checker and
  lengthens each routed end 9 nm past the held one, so that the two wires run side by side.
  Run F7's 206 shorts had another cause: its held wires stayed regular wiring of nets marked
  special, which the router does not see at all (run E1).
- The patched bench: the model bins at offset 10, every CONFIG read checks REVISION, and the new
  `size_bins` run covers the edges 2,047/2,048 and 131,071/131,072 bytes, a 9,000-byte burst in
  bin 3 and CONFIG after each reset. It fails on release 1.0's RTL (217 errors). Coverage and
  mutants of the patched design pass.
- The histogram proofs on the patched RTL (run M10): 87 proofs pass and the 8 false twins
  fail, as on release 1.0's RTL.
- The design review of the change (rows E1 to E7 of the design review): the interface
  document and release 1.0's bench were the faults found, and both are fixed.
- The trimmed extraction rules (runs X1 and X2): OpenRCX reads them correctly on the
  seven-metal database, and misreads the kit's ten-layer file on M3 to M6, which left its wire
  capacitance 4.4% low. `flow/trim_stack.py` is not at fault, and the specification
  (Seven-metal stack) gives the mechanism. Sign-off now extracts every corner with the
  trimmed rules, and both releases pass on their unchanged databases (run X2): setup +10.5 ps
  for release 1.0 and +10.1 ps for release 1.1 at SS, where the kit's file gave +16.5 and +15.3.
- Mutant 0 of the second draw (run M9): with its flush order the pending-carry bound fails on
  the proof bench, on a close schedule that needs more closes and reads than the ports give.
  `make formal` keeps that as two expected counterexamples.
- The integration notes show, by a diff of the two abstract LEFs of run F12, that the
  outline, pins and obstructions are unchanged, and list the Liberty arcs that moved.
- CI runs the patched design's lock, design and bench checks beside release 1.0's; it passed
  at commit `569c0b9`.

Open:

- The `scan_en` tree is a buffer chain, 21 cells deep on its slowest path, with 3.3 ns of
  insertion delay at SS, since the flow's setup false path on `scan_en` gives the
  placement-stage repair no target. It meets the 10 ns shift clock with 2.57 ns to spare; a
  faster shift clock would need a balanced tree (run T2).
- The grade's run A4 layout is shown clean by the DRC deck on the 104 windows of sign-off's
  default draw only (20% of 520); no further draw was run on it. On run A3's database,
  sign-off's default draw and seeds 2, 3 and 4 all passed and covered 207 windows (39.8%), but
  any two draws shared 45 to 56 windows, more than independent draws would, so the 90% union
  planned needs many more draws (run A3). `make drc_draws` at one thread a draw was too slow
  here and was stopped.
- In the grade, the `axi_clk` delay loop reads each stage before legalization moves the
  buffers apart, and in run A4 sign-off puts the `axi_clk` registers' mean arrival 29.6 ps
  after `core_clk`'s at SS and 14.2 ps before it at FF, where the loop aims at 10 ps. The
  paths between the clocks pass sign-off with the flow's hold repair (run A4).
- Release 2.0 (a fresh clone, an empty build folder, `make signoff`, then `signoff run
  signoff/bseg_1ghz.toml --release`) has not been made.
- The grade's run A4 was built in `build/1ghz`, which started empty, but its stages were
  redone as the scripts changed during the run, so no single `make` has built it from an
  empty folder. The reference moves of its ECO round and flavor swap are reported with a wrong
  sign in the wording ("-16.0 ps earlier" means 16.0 ps later, `flow/port_reference.tcl`).
- The grade's ECO-round and tree settings (`GRADE_HOLD_CORNER`, `GRADE_CTS_ARGS`) stand in
  the Makefile's grade block and not in `grades/1ghz/config.mk`.
- Mutant 0 of the second draw still survives. Its flush order breaks the pending-carry bound
  on the proof bench, and the ports cannot give that schedule by our count of queue room (43
  waiting packets needed, about 41 possible), a margin of 2 or 3 packets that no tool has
  proved (run M9). Survivors 25 and 26 of the default draw stand for both releases (run M5).
- The sign-off DRC deck runs on a draw of 104 of the die's 520 windows in every run, so the
  whole die has not been shown clean (records of runs F10, F11 and F12). Two of the 11
  repaired corners lie outside that draw and were checked by the router's checker only.
- On the spliced DEF the router's checker also lists nine markers on two routed nets alone,
  each between two via pads that one wire of the net joins. Sign-off's routing check does not
  report them, and they were not traced (run E2).
- A database saved after the flow's extraction lost M2 wires in the GDS (25 wires, found by
  sign-off's LVS). The ECO database stage therefore saves before it extracts; the cause was
  not traced.
- `make signoff` runs `make formal` on release 1.0's RTL only; the proofs on the patched RTL
  are a target of their own (`make formal_size_bins`, run M10).
- The hand-off views have one SPEF, since the kit's extraction rules have one RC corner and
  sign-off times all three corners on one extraction, and Liberty for the `func` mode only
  (integration notes, Hand-off views).

## History: release 1.0

Release 1.0 is commit `2d37df7` (run F10, record `runs/f10_release.rst`): `make signoff
THREADS=8 RECORD=--record` in a fresh clone with an empty build folder, then `signoff run
signoff/bseg.toml --release`, both passing (QUEUE_DEPTH 16). Run F11 repeated both at commit
`1b1094c`, with `make formal` among the own checks, and rebuilt the same databases byte for
byte, as did run T2 at `72f3434`. Its figures, which the ECO of release 1.1 starts from:

| target | required | measured (run F10 at `2d37df7`, the same in F11 at `1b1094c`) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (27 groups passed) and in the release run (28 passed), in F10 and again in F11; 28 passed in run T2 |
| core clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0, every mode | +10.5 ps (`func`, run X2), +2,570.6 ps (`core_clk` in `shift`, 10 ns, run T2) |
| hold, SS/TT/FF | slack >= 0 with 8 ps uncertainty | +5.8 ps at FF, +14.1 ps at TT, +20.2 ps at SS (run X2) |
| `scan_en` to every SE pin and clock-gate test enable, `shift` mode | 4 ns input budget at 10 ns, setup at SS and hold at FF | 10,080 SE pins and 80 gate enables timed; setup +2,570.6 ps at SS, hold +31.2 ps at FF (run T2) |
| clock skew, port skew, clock slew | sign-off bars | 73.2 ps at the registers, 28.7 ps at the port registers in `func` (run X2), 36.8 ps in `shift` (run T2), 40.3 ps |
| sustained throughput | 1,000 packets per 1,000 cycles | 1,000 (bench, workload run) |
| placed cells | about 50,000 (limit 100,000) | 49,749 (no fill, decap or tap) |
| utilization | 53% at the outline | 52.99% of the core from the scan netlist; 55.5% final |
| outline | 1.3 : 1, fixed at RTL freeze; die area 51,000 to 51,060 um2 | 257.634 x 198.180 um die, 51,057.9 um2, ratio 1.3000 |
| keep-out | 25 x 25 um northeast, no cells, no M1 to M4 | floorplan check: 0 cells, 0 shapes |
| pin edges | metadata west, collector east, AXI4-Lite and clocks south | floorplan check: 0 misplaced |
| SLVT share | at most 32% of cells | 545 of 49,749 (1.1%) |
| coverage | 90% of lines and branches | 100% lines, 98.6% branches |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 |
| static IR drop per rail | at most 3% | VDD 1.68%, VSS 1.65% (workload power 84.0 mW at TT, run X2) |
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

RTL freeze was declared at commit `8b27d82` (see the specification, RTL freeze), and release
1.0's RTL has not changed since. Release 1.1's change is a patch in `eco/size_bins/`. The outline was fixed from its scan netlist: die 257.634 x 198.180 um
(51,057.9 um2), core 255.474 x 196.020 um.

## Using the repository

Tools: the `signoff` command (the project's sign-off, version 1.6d), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Z3 and ABC (for `make formal`),
KLayout with its Python module, GNU make, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.

Test command (what CI runs):

    make ci

This runs `signoff run signoff/bseg.toml --only lock,design,bench,coverage,mutants`, the
four-state reset check with its self-test, and `signoff run signoff/bseg_size_bins.toml --only
lock,design,bench` on the patched design of release 1.1, beside release 1.0's flow from
synthesis through placement with the floorplan and scan target check and the 1 GHz grade's
flow through global placement. Then `signoff run --early` judges both placed databases, and
the grade's floorplan check holds its outline, keep-out, pins and M7 straps to release 1.0's
placed database. It took 21 minutes 30 seconds here through `.ci/run` with an empty `HOME`
and `THREADS=4` at commit `1d49e30`, beside an eight-thread flow run, and 14 minutes 56 seconds
at commit `42abba6` beside a three-thread sign-off run. At commit `f2ccfab` it passed in 16
minutes 14 seconds with `THREADS=4` and nothing else running, and at commit `bef7748` in 19 minutes
57 seconds with `THREADS=2 CI_JOBS=2` beside an eight-thread flow run. At commit `77d71af`
it passed in 21 minutes 24 seconds with `THREADS=4` and nothing else running, and at commit
`7d9f4a3` in 15 minutes 0 seconds, the same way. CI leaves to `make
signoff` the grade's clock tree, routing, sign-off and own checks, and everything after
placement of both releases.

`make signoff` builds everything from a clean checkout to GDS and the hand-off views, release
1.0, the ECO of release 1.1 and the 1 GHz grade (the releases and the grade side by side), runs
the whole sign-off of the three configurations side by side and the project's own checks on
every final database (floorplan and scan targets, four-state reset check and scan shift
simulation on the final netlist, SLVT share, GDS layer audit, `make formal`, `scan_en` paths
in the `shift` mode on both releases, and for the grade
also the clock slew at every clock-tree pin and the histogram proofs on its RTL), and fails on
anything short of SIGNOFF PASS. The grade alone may end SIGNOFF OPEN, and only while its setup
row is the only row of `signoff/pending`. `make signoff RECORD=--record` also
renews `runs/signoff.csv`. The stages of release 1.0 are `synth`, `scan`, `floorplan`, `pdn`,
`place`, `cts`, `route`, `eco`, `finish`, `gds` and `views`, each with its database under
`build/flow/`. The ECO's stages (sources, synthesis, cones, patch, route, corners, database,
finish, GDS and views, `make eco_views`) follow under `build/flow/size_bins/`, from release 1.0's final
database and the patches in `eco/size_bins/`, and `make eco_views` alone builds release 1.0's
database too. Each stage gets its checkpoints and settings on its own command line. A stage is
redone when the content of its inputs changes. `THREADS` (default 8) pins the thread count, which is part of every stage's inputs, and `BUILD` names the build folder. Make `build/`
a link to a scratch folder before the first run if the checkout is small. `make formal` runs
the SymbiYosys proofs of the histogram and collector properties, their false twins and the two
tasks with mutant 0's flush order, 39 minutes with `-j 4` beside other work (run M9), and `make
formal_size_bins` runs the histogram proofs on the patched RTL of release 1.1 (33 minutes with
`-j 5`, run M10). `make GRADE=1ghz` runs any stage or check of the 1 GHz grade in `build/1ghz/`
with the settings of `grades/1ghz/config.mk`, and `make drc_draws` runs twelve further DRC
draws on the grade's final database side by side and lists the windows that their union
leaves unchecked. After `make signoff`,
`make paths` writes the worst path of each class and the worst slack of each port group at SS
and FF on the sign-off run's parasitics and constraints (`build/signoff/flow/paths_*.txt`), and
`make scan_en_paths` times `scan_en` to every SE pin and clock-gate test enable of both releases
in the `shift` mode, setup at SS and hold at FF (`build/signoff/*/scan_en_*.txt`).

Hand-off views of release 1.1 (`make eco_views`) are in `build/flow/size_bins/views/`, and those
of release 1.0 (`make views`) in `build/flow/views/`, each with `bseg.gds`, `bseg.odb`, `bseg.v`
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
| `constraints/` | SDC for the `func` and `shift` modes, of the releases and of the grade |
| `flow/` | Yosys and OpenROAD scripts, one per stage, their shared procedures, and the stack-trimming script |
| `scripts/` | own checks and reports: floorplan and scan targets, four-state reset, scan shift, SLVT share, grid tracks, clock report, clock slew, path report, `scan_en` paths, GDS layers, DRC window union, layout picture, integration tables |
| `eco/size_bins/` | the ECO of release 1.1: RTL and bench patches, the patched design's description, cone, patch, route, corner repair and report scripts |
| `grades/1ghz/` | the 1 GHz grade: its settings and design description |
| `signoff/` | sign-off configurations of release 1.0, of the ECO and of the grade, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and the sign-off record `signoff.csv` |
