Runs
====

One row per run that decided something. Stage is the last stage reached. Slack
figures are at SS (0.63 V, 100 C) in the ``func`` mode unless a row says
otherwise; placement figures use ideal clocks. Records of the runs are in this
folder, one file per run.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 10 10 10 8 18

   * - Run
     - Stage
     - QUEUE_DEPTH
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - B1
     - bench on RTL
     - 12
     - 
     - 
     - 
     - 
     - 
     - 
   * - M1, M2
     - mutants, coverage
     - 12
     - 
     - 
     - 
     - 
     - 
     - 
   * - S1
     - synthesis
     - 12 and 16
     - 
     - 
     - 
     - 
     - 
     - 25,200 with macros (12)
   * - P0
     - placement
     - 12
     - -121.1
     - -1,331
     - 
     - 
     - 
     - 
   * - P1
     - placement
     - 12
     - +21.3
     - 0
     - 
     - 
     - 
     - 6,591
   * - P2
     - placement
     - 16
     - +20.4
     - 0
     - 
     - 
     - 
     - 6,840
   * - E1
     - early sign-off on P2
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - M3
     - mutants, coverage
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - C1
     - clock tree
     - 16
     - -0.5
     - -0.5
     - -7.0 (FF)
     - 
     - 
     - 
   * - R0
     - global route (stopped, DRT-0509)
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - R1
     - routed, fill, extracted
     - 16
     - +10.2
     - 0
     - -0.1 (FF)
     - none reported
     - 0
     - 27,767 design area, macros included
   * - T1
     - sign-off timing on R1
     - 16
     - +17.4
     - 0
     - +0.09
     - 
     - 
     - 
   * - F1
     - whole sign-off on make's build to GDS
     - 16
     - +21.9
     - 0
     - +0.84 (FF)
     - 
     - 0
     - 7,668 (49,452 placed cells)
   * - M4
     - mutants, second draw
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - M5
     - mutants of both draws, proofs of survivors
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - F2
     - whole sign-off, new ECO stage (failed)
     - 16
     - +15.1
     - 0
     - -3.8 (FF)
     - 
     - 20,120
     - 49,712 placed cells
   * - F3
     - whole sign-off after the ECO round, SIGNOFF PASS
     - 16
     - +21.9
     - 0
     - +8.3 (FF)
     - 
     - 0
     - 7,711 (49,856 placed cells)
   * - F4
     - make signoff from an empty folder, SIGNOFF PASS
     - 16
     - +21.9
     - 0
     - +8.3 (FF)
     - 
     - 0
     - 7,711 (49,856 placed cells)
   * - F5
     - routed; ECO stage stopped (GRT-0116), reverted
     - 16
     - +0.3 (global route)
     - 
     - +4.6 (global route)
     - congestion in the ECO's incremental route
     - 0 (router)
     - 
   * - F6
     - ECO round on the routed F3 and F5 databases
     - 16
     - +9.7 (F3), +12.2 (F5), flow's own
     - 
     - +8.4 (F3), +7.9 (F5), flow's own
     - 0 in the round's global route
     - 0 (router)
     - 
   * - F7
     - make signoff from an empty folder, partial ECO route; LVS failed
     - 16
     - +12.2 (ECO, flow's own)
     - 
     - +7.9 (ECO, flow's own)
     - 0
     - 206 shorts, 14 opens (LVS)
     - 
   * - F8
     - make signoff (ECO onward on F7's routing), SIGNOFF PASS, own checks pass
     - 16
     - +16.5
     - 0
     - +6.2 (FF)
     - 0 in the ECO's global route
     - 0
     - 7,700 (49,749 placed cells)
   * - F9
     - release bars on F8's database, SIGNOFF PASS (release 1.0 not named)
     - 16
     - +16.5
     - 0
     - +6.2 (FF)
     - 
     - 0
     - 7,700 (49,749 placed cells)
   * - F10
     - release 1.0: make signoff from an empty folder, then the release bars, both SIGNOFF PASS, own checks pass
     - 16
     - +16.5
     - 0
     - +6.2 (FF)
     - 0 in the ECO's global route
     - 0
     - 7,700 (49,749 placed cells)
   * - M6
     - pending-carry proof in layers, 24 of 39 tasks proved, 15 undecided
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - M7
     - pending-carry proof in a tree of sums, all 29 histogram tasks proved, make formal passes
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - M8
     - pending-carry proof for all three histograms, 87 histogram tasks proved, make formal passes
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - F11
     - make signoff from an empty folder with make formal among the own checks, then the release bars, SIGNOFF PASS, own checks pass
     - 16
     - +16.5
     - 0
     - +6.2 (FF)
     - 0 in the ECO's global route
     - 0
     - 7,700 (49,749 placed cells)
   * - X1
     - extraction with both rules files on release 1.0's final database, flow's own timing
     - 16
     - +10.5 (trimmed rules), +16.5 (kit's file)
     - 0
     - +8.6 (trimmed rules), +8.5 (kit's file)
     - 
     - 
     - 
   * - M9
     - pending-carry bound with the flush order of mutant 0, fails on the proof bench, make formal passes
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - E1
     - size-histogram ECO on release 1.0's final database, to sign-off (partial route)
     - 16
     - +15.3
     - 0
     - +6.5 (FF)
     - 0
     - 9 (M3.S.6, corner spacing against held wires)
     - 7,702 (49,783 placed cells)
   * - E2
     - ECO corner repair (routed line ends lengthened past held ones), to sign-off
     - 16
     - +15.3
     - 0
     - +6.5 (FF)
     - 0
     - 0 (routing and drc pass)
     - 7,702 (49,783 placed cells)
   * - M10
     - histogram pending-carry proofs on the patched RTL, 87 proved, 8 false twins fail
     - 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - F12
     - release 1.1: make signoff from an empty build folder, both configurations pass, release run of the ECO
     - 16
     - +15.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 7,702 (49,783 placed cells)
   * - X2
     - sign-off of both releases on the seven-layer extraction rules, both pass
     - 16
     - +10.5 (1.0), +10.1 (1.1)
     - 0
     - +5.8 (FF, 1.0), +6.1 (FF, 1.1)
     - 0
     - 0
     - 7,700 and 7,702
   * - A1
     - 1 GHz grade, logic in LVT: routed and signed off in the dev build; setup met, hold at FF and port skew fail on the collector
     - 16
     - +15.4
     - 0
     - -22.8 (FF)
     - 0
     - 0
     - 7,789 (49,460 placed cells)
   * - A2
     - 1 GHz grade with BUFx8 macro taps and the 150 ps clock-path limit: stopped in routing, its tree put the collector's registers 84 ps after the mean (estimate)
     - 16
     - -1.0 (tree)
     -
     - -0.8 (tree)
     -
     -
     -
   * - A3
     - 1 GHz grade with the compact tree, the FF hold reference and a flavor swap of 7 cells: sign-off timing passes at 1.000 ns; the own clock-slew check fails at SS (160.1 ps)
     - 16
     - +4.7
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 48,107 placed cells
   * - T2
     - both releases rebuilt byte for byte from an empty folder and judged with ``scan_en`` free in ``shift``: both pass; ``scan_en`` setup +2,570.6 / +2,568.0 (SS), hold +31.2 / +31.4 (FF)
     - 16
     - +10.5 (1.0), +10.1 (1.1)
     - 0
     - +5.8 (FF, 1.0), +6.1 (FF, 1.1)
     - 0
     - 0
     - 7,700 and 7,702
   * - B1
     - ``make eco_views`` alone from an empty folder after the checkpoint fix: both final databases byte for byte as run T2, both pass sign-off again
     - 16
     - +10.5 (1.0), +10.1 (1.1)
     - 0
     - +5.8 (FF, 1.0), +6.1 (FF, 1.1)
     - 0
     - 0
     - 7,700 and 7,702
   * - A4
     - 1 GHz grade with a BUFx16f at the ``core_clk`` pin after the tree and the swap's input delays from sign-off's SS register: sign-off passes, the own clock-slew check passes at every corner (129.8 ps at SS); both releases byte for byte
     - 16
     - +16.6
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 48,153 placed cells
