# Esterhazy-CMP

Esterhazy-CMP is the adaptive LZ4 compression engine of a 400 GbE SmartNIC, implemented in ASAP7 at 1.25 GHz. A top level (`esterhazy_cmp`) cuts a 512-bit AXI4-Stream of up to six interleaved input slots into blocks of up to 4 KB, chooses each block's level (fast, normal or deep) from the DMA queue depth and the engine's last compressed size, and hands the block to one of six placements of a hardened engine partition (`lz4_engine`). Each engine hashes eight positions a cycle into a 16-macro dictionary, selects matches in a one-cycle loop, extends them against a 4 KB history ring and writes the LZ4 block format. An output sequencer merges the engines' blocks onto a 512-bit AXI4-Stream tagged with `m_axis_tdest`, and an AHB-Lite slave on its own clock holds the thresholds and counters.

![Routed top level (T42) with its six engines](runs/esterhazy_cmp_small.png)

## Releases

| release | commit of the layouts and sign-off runs | record | engine | top |
| --- | --- | --- | --- | --- |
| 1.3 | aa49141 (whole runs in the working build, not yet a clean `make signoff`) | `runs/release_1.3.rst` | E23 (release 1.2's layout and run) and E23-M (its layout, run again): SIGNOFF OPEN on the listed block-time goal `bench_max_block_cycles` | T42: SIGNOFF OPEN on the two static drop rows and on `levels`, which follows the engine's open goal; T42-M: the same, 28 pass (`drc` and `frozen` included) |
| 1.2 | 7deb416, bench additions at 30fbf74 (whole runs in the working build, not yet a clean `make signoff`) | `runs/release_1.2.rst` | E23 and E23-M: SIGNOFF OPEN on the listed block-time goal `bench_max_block_cycles` | T38: SIGNOFF OPEN on the two static drop rows and on `levels`, which follows the engine's open goal; T38-M: the same, 28 pass (`drc` included) |
| 1.1 | e7093e0 | `runs/release_1.1.rst` | E20 and E20-M: SIGNOFF PASS | T31 and T33-M: SIGNOFF OPEN on the two static drop rows |
| 1.0 | 2044ed9 (README and records at 432e585) | `runs/release_1.0.rst` | E17 and E17-M: SIGNOFF PASS | T28 and T28-M2: SIGNOFF OPEN on the two static drop rows |

A release is named by the commit at which its `make signoff` from a clean checkout ran. The commits after each release's run change only records, documents and the reasons written in `signoff/pending`; the tags `v1.0` (432e585) and `v1.1` mark the commits that hold each release's records, where a clone carries tags.

**Status of release 1.3.** The RTL was frozen a fifth time at commit a5d093b (the first freeze was ef8dce2, the second e015e0d, the third 7dee950, the fourth e9e929e) to mend the order in which the two halves of the register crossings leave reset. After a short `rst_n` pulse (clk edges, no hclk edge) the clk half left reset before the hclk half's flops had taken theirs, loaded the copy that was in flight before the pulse with its old change flag, and kept the reset values' decisions, so blocks bound right after the pulse left at the deep level with a 4 KB window where `CONTROL` forced fast or normal (design review row F3). Now each half is held in reset until its own reset request has been answered and withdrawn, and, through a reset synchronizer in each domain, until two of its edges after the other domain's synchronized reset has ended; neither half leaves reset before the other half's flops have taken their reset. The top bench's `core_reset` run has 24 such pulses at different points of the copy handshake and fails on the RTL of release 1.2; the project's crossing reset check (`make cdc-reset-check`, random pulses of `rst_n`, `hresetn` or both against the crossings alone, at the interface's clocks and at other clock pairs) fails on it and on the first form of the mend (6dbe937), which left a reset of both domains with short pulses open, and passes on a5d093b. The engines' port traces on the sustained workload equal the second freeze's reference cycle for cycle, on the RTL and on the final engine netlists of both revisions. The engine does not change: E23 and its release 1.2 whole run stand, and E23-M, whose GDS was written again with the same DEF, netlist and views (only the GDS header's dates differ), got a whole run again. The top was laid out again in both revisions: T42 (a new layout, after the top's region labels were mended where the new netlist exposed them, T39 to T41 in the record) and its margin ECO T42-M. T42's whole sign-off run in the working build is open only on the two static IR drop rows, which `signoff/pending` lists as faults of the tool (sign-off draws each engine's current in on the engine's centre line and reads 3.57% and 3.61%; the project's estimate with the current spread stands in and passes at 0.75% and 0.93%, 0.98% and 1.16% with the engine's own drop), and on `levels`, which follows the engine's open goal `bench_max_block_cycles` (1,042 cycles against 528 in the engine bench's run `lanes`; 527 on the sustained workload; listed in `signoff/pending`, with the conditions under which 528 holds in the plan). The margin top's whole run on T42-M is open on the same three items (28 pass, `drc` and `frozen` included). Neither level is therefore signed off by the sign-off command. Release 1.3 has not been run as a clean `make signoff`.

The margin revision is the functional ECO after the freeze: a `MARGIN` register (two bits, reset 1) that the top sends with each block and that sets the engine's lazy threshold. Its RTL and bench changes are patches in `eco/`, which apply unchanged to the fifth freeze, and its layouts are scripted ECOs on the routed base databases (`make margin-layout`), which change 0.48% of the engine's cells and 1.04% of the top's by the project's count. No script or patch of an earlier ECO or metal change became unneeded: the margin ECO runs again on each new base layout, and the top's ECO stage now repairs and routes again while a path misses on the routed wires (T42-M needed one such round). At margin 1 its engines' port traces equal the reference cycle for cycle, on the RTL and on the final engine netlist, as the base's do.

## Targets and results

Figures come from the whole sign-off runs and the project's checks of release 1.3 in the working build (record "Release 1.3: crossing resets of the fifth freeze") unless the cell says otherwise; E23's come from its release 1.2 whole run (record "Release 1.2: RTL repairs of the fourth freeze"), since the engine did not change. E23 is the engine's layout from the RTL of e9e929e, whose engine part the fifth freeze keeps, T42 the top's layout from the RTL of a5d093b, and E23-M and T42-M their ECOs for the margin revision. "Flow" is the layout flow's own figure after extraction, "sign-off" the sign-off command's whole run, "flat" `make flat` and `make flat-margin`; the bench figures come from the sign-off runs' bench checks. Release 1.2's top figures (T38, T38-M) are in `runs/release_1.2.rst`, release 1.1's in `runs/release_1.1.rst` and release 1.0's in `runs/release_1.0.rst`.

| target | limit | engine E23 | engine E23-M | top T42 | top T42-M | run |
| --- | --- | --- | --- | --- | --- | --- |
| power on the sustained workload (estimate) | engine <= 153.7 mW, top <= 946.7 mW | 134.7 mW (E20: 135.1) | 134.8 mW | 839.1 mW (T38: 839.7) | 839.6 mW | sign-off |
| setup slack at SS, routed and extracted (estimate) | >= 0 | flow +19.6; sign-off +22.3 ps | flow +10.4; sign-off +22.3 ps | flow +6.5; sign-off +16.9 ps | flow +0.2; sign-off +16.9 ps | flow; sign-off |
| hold slack at FF, routed (estimate) | >= 0 | flow +6.3; sign-off +6.1 ps | flow +6.3; sign-off +6.1 ps | flow +6.9; sign-off +7.0 ps | flow +7.5; sign-off +7.3 ps | flow; sign-off |
| flat setup / hold, func and shift (estimate) | >= 0 |  |  | +1.5 / +6.3 ps (T38: +5.5 / +6.3) | +0.2 / +6.3 ps | flat |
| clock insertion to every flop and macro clock pin (estimate) | <= 650 ps | 246.3 ps from the engine's clock pin (share 380) |  | 496.3 ps (clk), 194.2 ps (hclk); engine clock pins 263.4 ps (share 270) | 496.7 ps, 194.3 ps | flat; level reports |
| clock skew, flat (estimate) | <= 120 ps |  |  | 51.5 ps | 51.5 ps | flat |
| block done within, fast and normal, workload | <= 528 cycles | 527 | 527 |  |  | sign-off bench |
| block done within, fast and normal, every bench run (goal `bench_max_block_cycles`) | <= 528 cycles | 1,042 (run `lanes`), listed miss | 1,042 (run `lanes`), listed miss |  |  | sign-off goals |
| deep level input, 4 KB block | one word every two cycles | 1,040 cycles a block (run `deep`) | 1,040 cycles a block |  |  | sign-off bench |
| input rate | >= 40,000 B/kcycle |  |  | 47,087 | 47,087 | sign-off bench |
| cells, synthesized / routed |  | 53,196 / 62,150 | 52,616 / 62,365 | 51,493 / 72,003 | 51,402 / 72,516 | sign-off |
| cells changed by the ECO | <= 2% |  | 0.48% (own count), 0.41% (sign-off) |  | 1.04% (own count), 0.87% (sign-off) | `eco_changes.txt`, sign-off goals |
| die area (outline goal) | engine <= 25,700 um2, top <= 212,000 um2 | 25,631 um2 (188.4 x 136.1 um) | same | 211,839 um2 (624.7 x 339.1 um) | same | sign-off goals |
| `POSITIONS` | 8 (elaboration refuses any other value) | 8 | 8 |  |  | `make positions-check` |
| utilization | 58% at start | 62.0% routed (core 186.2 x 133.9 um) | 62.1% | 80.3% | 80.3% | sign-off |
| die aspect | about 2:1 |  |  | 1.84:1 (reason in the plan) | same | T42 |
| channels between engines | <= 10 um |  |  | 5.4 um | same | floorplan check |
| router DRC | 0 | 0 | 0 | 0 | 0 | flow; sign-off drc |
| SLVT share | <= 32% | 18.4% | 18.4% | 6.9% | 7.0% | `make slvt`, flow |
| equivalence of the routed netlist | proved | sign-off and own proof | sign-off and own proof, against the patched RTL | sign-off and own proof | sign-off and own proof, against the patched RTL | sign-off; `make equivalence`, `make margin-checks` |
| whole sign-off | SIGNOFF PASS | OPEN: 27 pass, goal `bench_max_block_cycles` listed (release 1.2 run) | OPEN: 28 pass (frozen included), goal `bench_max_block_cycles` listed | OPEN: 27 pass; ir (tool: rows) and levels (the engine's listed goal) open | OPEN: 28 pass (frozen and drc included); ir (tool: rows) and levels (the engine's listed goal) open | sign-off |
| static IR drop (estimate) | 0.5% / 2.5% | 0.23% | 0.23% | sign-off 3.57% / 3.61% (listed, tool:); spread estimate 0.75% / 0.93%, with the engine 0.98% / 1.16% | sign-off 3.57% / 3.61% (listed, tool:); spread estimate 0.75% / 0.93%, with the engine 0.98% / 1.16% | sign-off; `make ir-spread`, `make ir-spread-margin` |
| engine loop margin, slow corner | >= 0 | +50.9 ps (E20: +34.8; release 1.2 run) | +50.0 ps |  |  | `make margin-loop` |
| engine port budgets at the top | inside the engine's budgets |  |  | thinnest 6.4 ps (hold side of `u_engine1/out_data[30]`; T38: 0.3 ps) |  | `make port-budgets` |
| port traces against the second freeze | equal | equal on RTL and final netlist | equal at margin 1 on RTL and final netlist |  |  | `make porttraces-compare`, `-margin`, `-netlist`, `-netlist-margin` |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 29 / 20 | 29 / 20 (survivor 27, E23's 26) | 29 / 19 | 29 / 20 (survivor 5) | sign-off mutants |
| coverage, lines / branches | 90% | 99.6% / 98.9% | 99.6% / 98.9% | 99.5% / 99.3% | 99.6% / 99.2% | sign-off coverage |

The rows marked (estimate) rest on the register file's typical-only Liberty view (plan, "Memories"), so their figures are estimates.

## What is closed and what is open

Closed in release 1.3: the order in which the two halves of the register crossings leave reset, after `rst_n`, `hresetn` or both, short or long, with a top bench test (24 short `rst_n` pulses in the `core_reset` run) that fails on the RTL of release 1.2 and a crossing reset check of the project's own (`make cdc-reset-check`) that fails on it and on the first form of the mend; the fifth freeze with equal port traces on both revisions; the interface's reset figures and design review row F3 as they hold after the mend; the top laid out again in both revisions (T42, T42-M), with the top's region labels and the margin ECO's repair mended where the new netlist exposed them (T39 to T42 in the record); every release 1.2 target at the top in both revisions, none relaxed. Closed in release 1.2 and standing: the three RTL faults of release 1.1 (rows F1 to F3) and the bench additions of commit 30fbf74.

Open:

- Block time: the engine's whole runs are open on the locked goal `bench_max_block_cycles` (1,042 cycles in the run `lanes`, where a 4 KB block waits at its first word for its lane, which the top never asks of it; 716 in `drain_limit`, where 37 or 38 sequences close while a 2,020-byte literal run leaves; up to 544 behind a shorter block). The sustained workload's blocks take at most 527. `signoff/pending` lists the miss for both revisions and the plan, section "Budgets", states where 528 holds. Meeting 528 for every block needs RTL changes to the engine's sequence storage and block boundary, which this release does not make. The engine is therefore not signed off (SIGNOFF OPEN), and the top's `levels` check, which follows it, is open too.
- Static IR drop at the top, the 'tool:' rows of both revisions in `signoff/pending`: sign-off draws each engine's current (134.7 mW) in at the middle of each of its 25 M6 supply pin shapes, all on the engine's centre line, and reads 3.57% and 3.61% on T42 (the same on T38 and T31). The project's own estimate (`make ir-spread`, `scripts/ir_spread/`) runs the same analysis in OpenROAD with the engine's pins cut into 5.4 um pieces, so that the current enters over the engine's area, and passes (0.75% and 0.93%, 0.98% and 1.16% with the engine's own drop; record `runs/top_drop_and_m4.rst` for the method). The tops are therefore not signed off by the sign-off command.
- Thin margins, all passing: flat setup +1.5 ps on T42 and +0.2 ps on T42-M (the margin top's flow figure is +0.2 ps too; sign-off reads +16.9 ps on both), the engines' clock pins at up to 263.4 ps against the trunk's 270 ps share, and the top's use of the engine's `out_*` hold budget (6.4 ps at `u_engine1/out_data[30]`; 0.3 ps on T38).
- Mutants left standing: engine 26 in E23's run and the same change, numbered 27, in E23-M's run of this release (the packer's mask of following glue bytes with bit 0 of its count stuck at 1), whose only difference is in output bytes that `out_keep` does not mark (argued in the bench notes, not a proof over every port bit); top 109 (control draw, in the base only), proved step by step in the top bench's notes; and top 5, which takes the reset term out of a way 1 read gate's enable. No port shows mutant 5, since a macro that is not read gives the same data whether its clock runs or not, and the locked testbench cannot look inside. `make gate-reset-check` (an RTL run of the project's own that holds every register-file clock gate open in reset) fails on it. Two timing-only mutants (engine 23, top 19) are caught only by cycle-exact reference traces (`make bench-timing`, `make top-bench-timing`), which any intended change of port timing must write again.
- The crossing reset check runs the crossings alone, with random pulses, at the interface's clocks and at five other clock pairs; it is not a proof over every phase, and the interface's reset bounds come from the handshake's edges, with the check's largest figures below them.
- The project's own equivalence proof of a layout runs through the synthesized netlist, in two steps: in one step the gated engine's search found no relation between the registers, and why was not found.

## Using the repository

The test command, which CI calls, is

    make ci

It runs the sign-off command's function checks (`lock,design,bench`, coverage and the mutants) at both levels, the margin revision's benches, synthesis and the layout flow at full size through detailed routing at both levels, the sign-off command's early constraint check on each placed level, the floorplan and scan check, the SLVT count, the equivalence proof of the last netlist against the RTL, the `POSITIONS` check (elaboration passes at 8 and stops at 4 to 7), the shared clock pins of the engine's way 0 macros in the routed layout, the gate reset check (every register-file clock gate open in reset) and the crossing reset check (random reset pulses against the crossings alone). The steps run in lanes side by side, each one step at a time with four threads: the benches; the engine's synthesis and layout, then the engine's checks beside the top's synthesis and placement; then the top's early check beside the rest of its layout and checks. It ends with a line `N passed, M failed`; on a clean clone at commit aa49141 with an empty HOME, `.ci/run` gave 26 passed, 0 failed in 35 min 51 s, beside the whole sign-off runs of E23-M and T42-M (record `runs/release_1.3.rst`; at 1101cb5, 25 passed, 0 failed in 27 min 10 s with nothing else running, record `runs/release_1.2.rst`). `make signoff` rebuilds every level from this checkout to GDS and runs the sign-off command and the project's own checks (four-state simulation, scan shift through every chain, port traces, the crossing reset check, flat timing, the static drop with the engines' current spread, which stands in for sign-off's ir at the top, and the engine's port budgets as the routed top uses them, `make port-budgets`). It then lays out the margin revision as ECOs on the base layouts (`make margin-layout`, after `make margin-rtl` has applied `eco/margin.patch` and `eco/margin_bench.patch` to copies in `build/margin`), signs it off the same way and runs its checks (`make margin-checks`). `make -n signoff` lists the steps; `make signoff SIGNOFF_ARGS=--record` also writes the whole runs' figures into `runs/signoff.csv`, which the runs without it compare with. The release 1.1 run at e7093e0 took 3 h 7 min with 8 threads (layouts about 16 min, the four whole runs 2 h 20 min, the project's checks half an hour); releases 1.2 and 1.3 have not yet had such a run. For release 1.2 its layout part, `make signoff-layouts PNR_THREADS=8`, rebuilt E23, T38, E23-M and T38-M in a clean clone in 27 min, equal to the working build's byte for byte (GDS but for header dates, `scripts/records/gds_same.py`) once commit c684c5f had mended the margin top's GDS rule, which lost the engine's abstract in a clone whose path holds `build/` twice (record, "Layouts rebuilt from a clean clone"). Release 1.3's layouts (T42, T42-M) were not rebuilt in a clean clone. `make handoff` gathers each level's hand-off views of each revision from the routed layouts (GDS, abstract LEF, the final netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode) into `build/handoff/REVISION/LEVEL/` with a `manifest.tsv` of sizes, checksums and the commit. It builds no layout and fails where a view is missing or empty. On the release 1.3 layouts (E23, T42, E23-M, T42-M) at commit aa49141 it wrote 13 files for each of the four level-revision pairs (its manifests name the commit with uncommitted edits to documents).

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, KLayout, Python 3 and the ASAP7 kit under `$PDK_ROOT` and `$FLOW_HOME`. Everything specific to those four tools lives in `tools/`.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | engine and top testbenches, macro model |
| `model/` | reference model (Python) and vector generator |
| `tests/cases/` | generated vectors and the engines' reference port traces |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per stage and per level, and their make rules |
| `scripts/` | scan, floorplan, SLVT, four-state, scan-shift, port-trace, flat-timing, spread-drop and port-budget checks |
| `signoff/` | sign-off configurations, locked limits and known misses |
| `doc/` | plan, interface, compression rules, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures |
| `tools/` | tool-specific make include, synthesis script, versions |
