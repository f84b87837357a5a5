# Esterhazy-CMP

Esterhazy-CMP is the adaptive LZ4 compression engine of a 400 GbE SmartNIC, implemented in ASAP7 at 1.25 GHz. A top level (`esterhazy_cmp`) cuts a 512-bit AXI4-Stream of up to six interleaved input slots into blocks of up to 4 KB, chooses each block's level (fast, normal or deep) from the DMA queue depth and the engine's last compressed size, and hands the block to one of six placements of a hardened engine partition (`lz4_engine`). Each engine hashes eight positions a cycle into a 16-macro dictionary, selects matches in a one-cycle loop, extends them against a 4 KB history ring and writes the LZ4 block format. An output sequencer merges the engines' blocks onto a 512-bit AXI4-Stream tagged with `m_axis_tdest`, and an AHB-Lite slave on its own clock holds the thresholds and counters.

![Routed top level (T31) with its six engines](runs/esterhazy_cmp_small.png)

## Releases

| release | commit of the layouts and sign-off runs | record | engine | top |
| --- | --- | --- | --- | --- |
| 1.1 | e7093e0 | `runs/release_1.1.rst` | E20 and E20-M: SIGNOFF PASS | T31 and T33-M: SIGNOFF OPEN on the two static drop rows |
| 1.0 | 2044ed9 (README and records at 432e585) | `runs/release_1.0.rst` | E17 and E17-M: SIGNOFF PASS | T28 and T28-M2: SIGNOFF OPEN on the two static drop rows |

A release is named by the commit at which its `make signoff` from a clean checkout ran. The commits after each release's run change only records, documents and the reasons written in `signoff/pending`; the tags `v1.0` (432e585) and `v1.1` mark the commits that hold each release's records, where a clone carries tags.

**Status of release 1.1.** Every register-file clock pin now has a clock gate (plan, "Clocks"), which takes engine power on the sustained workload from 192.1 to 135.1 mW (-29.7%) and the top's from 1,183.4 to 841.2 mW (-28.9%), against the release's targets of 153.7 and 946.7 mW. The RTL was frozen a third time at commit 7dee950 (the first freeze was ef8dce2, the second e015e0d), and the engines' port traces equal the second freeze's reference in `tests/cases/port_traces_lanes` cycle for cycle, on the RTL and on the final engine netlists of both revisions. A clean `make signoff PNR_THREADS=8 THREADS=8` at commit e7093e0 rebuilt every level and revision from the committed files in 3 h 7 min, and every whole run's record check passed against `runs/signoff.csv`; a third run at 03506bf (records only after e7093e0) on another build machine gave the same four final DEFs and every figure again, and a fourth at 93a6c4c on a new machine gave the same DEFs and the same figures in the three whole runs it finished (E20, T31, E20-M) before it was stopped during the margin top's run (record "Release 1.1: macro clock gates", which also gives the first release run and what was tried and failed). Both revisions of the engine are signed off (SIGNOFF PASS on E20 and E20-M). Both tops, T31 and the margin revision's T33-M, are open only on the two static IR drop rows, which `signoff/pending` lists as faults of the tool: sign-off draws each engine's current in on the engine's centre line and reads 3.58% and 3.61% (5.08% and 5.14% on T28 in release 1.0); tried again with this release's sign-off command, most recently in the fourth run, it reads the same. The project's own estimate with the current spread over each engine stands in for them and passes (0.82% VDD and 0.95% VSS against 2.5%, 1.08% and 1.20% with the engine's own drop against 3%, on both revisions). The tops are therefore not signed off by the sign-off command. In the first release run the margin top (T31-M) also missed the transition limit at two engine pins that the base leaves unread; the ECO stage now buffers such nets (T33-M), and the whole run passes `electrical`.

The margin revision is the functional ECO after the freeze: a `MARGIN` register (two bits, reset 1) that the top sends with each block and that sets the engine's lazy threshold. Its RTL and bench changes are patches in `eco/`, and its layouts are scripted ECOs on the routed base databases (`make margin-layout`), which change 0.48% of the engine's cells and 1.10% of the top's by the project's count. At margin 1 its engines' port traces equal the reference cycle for cycle, on the RTL and on the final engine netlist, as the base's do.

## Targets and results

Figures come from the release 1.1 run (`make signoff` on a clean clone at commit e7093e0) unless the last column says otherwise. E20 and T31 are the layouts of both levels from the RTL of 7dee950, and E20-M and T33-M their ECOs for the margin revision. "Flow" is the layout flow's own figure after extraction, "sign-off" the sign-off command's whole run, "flat" `make flat` and `make flat-margin`; the bench figures come from the sign-off runs' bench checks. Release 1.0's figures are in `runs/release_1.0.rst`.

| target | limit | engine E20 | engine E20-M | top T31 | top T33-M | run |
| --- | --- | --- | --- | --- | --- | --- |
| power on the sustained workload (estimate) | engine <= 153.7 mW, top <= 946.7 mW | 135.1 mW (E17: 192.1) | 135.2 mW | 841.2 mW (T28: 1,183.4) | 841.7 mW | sign-off |
| setup slack at SS, routed and extracted (estimate) | >= 0 | flow +11.2; sign-off +9.4 ps | flow +11.0; sign-off +8.7 ps | flow +10.2; sign-off +15.3 ps | flow +1.8; sign-off +12.9 ps | flow; sign-off |
| hold slack at FF, routed (estimate) | >= 0 | flow +5.3; sign-off +5.2 ps | flow +5.2; sign-off +5.1 ps | flow +7.1; sign-off +7.0 ps | flow +7.1; sign-off +7.1 ps | flow; sign-off |
| flat setup / hold, func and shift (estimate) | >= 0 | | | +4.5 / +5.3 ps | +1.8 / +5.2 ps | flat |
| clock insertion to every flop and macro clock pin (estimate) | <= 650 ps | 258.6 ps from the engine's clock pin (share 380) | | 502.0 ps (clk), 193.0 ps (hclk); engine clock pins 262.0 ps (share 270) | 502.7 ps, 193.5 ps | flat; level reports |
| clock skew, flat (estimate) | <= 120 ps | | | 46.1 ps | 45.8 ps | flat |
| block done within, fast and normal | <= 528 cycles | 527 | 527 | | | sign-off bench |
| input rate | >= 40,000 B/kcycle | | | 47,087 | 47,087 | sign-off bench |
| cells, synthesized / routed | | 53,068 / 61,642 | 52,943 / 61,847 | 51,414 / 70,683 | 51,380 / 71,248 | sign-off |
| cells changed by the ECO | <= 2% | | 0.48% (own count), 0.41% (sign-off) | | 1.10% (own count), 0.94% (sign-off) | `eco_changes.txt`, sign-off goals |
| die area (outline goal) | engine <= 25,700 um2, top <= 212,000 um2 | 25,631 um2 (188.4 x 136.1 um) | same | 211,839 um2 (624.7 x 339.1 um) | same | sign-off goals |
| `POSITIONS` | 8 (elaboration refuses any other value) | 8 | 8 | | | `make positions-check` |
| utilization | 58% at start | 61.8% routed (core 186.2 x 133.9 um) | 61.9% | 80.2% | 80.3% | sign-off |
| die aspect | about 2:1 | | | 1.84:1 (reason in the plan) | same | T31 |
| channels between engines | <= 10 um | | | 5.4 um | same | floorplan check |
| router DRC | 0 | 0 | 0 | 0 | 0 | flow; sign-off drc |
| SLVT share | <= 32% | 16.4% | 16.4% | 6.9% | 7.1% | `make slvt`, flow |
| equivalence of the routed netlist | proved | sign-off and own proof | sign-off and own proof, against the patched RTL | sign-off and own proof | sign-off and own proof, against the patched RTL | sign-off; `make equivalence`, `make margin-checks` |
| whole sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks (frozen included) | OPEN: 29 pass, ir (tool: rows) listed | OPEN: 30 pass (frozen included), ir (tool: rows) listed | sign-off |
| static IR drop (estimate) | 0.5% / 2.5% | 0.25% | 0.25% | sign-off 3.58% / 3.61% (listed, tool:); spread estimate 0.82% / 0.95%, with the engine 1.08% / 1.20% | sign-off 3.58% / 3.62% (listed, tool:); spread estimate 0.82% / 0.95%, with the engine 1.08% / 1.20% | sign-off; `make ir-spread`, `make ir-spread-margin` |
| engine loop margin, slow corner | >= 0 | +34.8 ps (E17: +54.4) | +34.9 ps | | | `make margin-loop` |
| engine port budgets at the top | inside the engine's budgets | | | thinnest 6.3 ps (hold side of `u_engine1/out_keep[14]`) | | `make port-budgets` |
| port traces against the second freeze | equal | equal on RTL and final netlist | equal at margin 1 on RTL and final netlist | | | `make porttraces-compare`, `-margin`, `-netlist`, `-netlist-margin` |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 29 / 20 | 29 / 20 | 29 / 19 | 29 / 20 | sign-off mutants |
| coverage, lines / branches | 90% | 99.6% / 98.8% | 99.6% / 98.8% | 99.5% / 99.0% | 99.5% / 98.9% | sign-off coverage |

The rows marked (estimate) rest on the register file's typical-only Liberty view (plan, "Memories"), so their figures are estimates.

## What is closed and what is open

Closed in release 1.1: the power targets of both levels and revisions; the macro clock gates with their design review (rows G1 to G11 in `doc/design_review.rst`); the third freeze with equal port traces; every release 1.0 target at both levels and revisions, none relaxed, with the margin top's transition at the engines' new pins mended by the ECO stage (T33-M); the outline goals; `POSITIONS` refused at elaboration unless 8; spare gate groups over each core besides the cluster by the loop; the releases named by commit; the pending rows naming their layouts and runs; a clean `make signoff` after the last change of sources, scripts and configuration (e7093e0).

Open:

- Static IR drop at the top, the 'tool:' rows of both revisions in `signoff/pending`: sign-off draws each engine's current (135.1 mW) in at the middle of each of its 25 M6 supply pin shapes, all on the engine's centre line, and reads 3.58% and 3.61% on T31 and 3.58% and 3.62% on T33-M (as before with the sign-off command of this release). The project's own estimate (`make ir-spread`, `scripts/ir_spread/`) runs the same analysis in OpenROAD with the engine's pins cut into 5.4 um pieces, so that the current enters over the engine's area, and passes (record `runs/top_drop_and_m4.rst` for the method).
- Flat hold is +5.3 ps on T31 and +5.2 ps on T33-M, flat setup +1.8 ps on T33-M (and the margin top's own flow setup +1.8 ps): all pass, with little margin.
- Mutants left standing: engine 26 (27 in the margin revision), whose only difference is in output bytes that `out_keep` does not mark (argued in the bench notes, not a proof over every port bit); top 109 (control draw, in the base only), proved step by step in the top bench's notes; and top 5, new in release 1.1, which takes the reset term out of a way 1 read gate's enable. No port shows mutant 5, since a macro that is not read gives the same data whether its clock runs or not, and the locked testbench cannot look inside. `make gate-reset-check` (an RTL run of the project's own that holds every register-file clock gate open in reset) fails on it. Two timing-only mutants (engine 23, top 19) are caught only by cycle-exact reference traces (`make bench-timing`, `make top-bench-timing`), which any intended change of port timing must write again.
- The project's own equivalence proof of a layout now runs through the synthesized netlist, in two steps: in one step the gated engine's search found no relation between the registers, and why was not found.

## Using the repository

The test command, which CI calls, is

    make ci

It runs the sign-off command's function checks (`lock,design,bench`, coverage and the mutants) at both levels, the margin revision's benches, synthesis and the layout flow at full size through detailed routing at both levels, the sign-off command's early constraint check on each placed level, the floorplan and scan check, the SLVT count, the equivalence proof of the last netlist against the RTL, the `POSITIONS` check (elaboration passes at 8 and stops at 4 to 7), the shared clock pins of the engine's way 0 macros in the routed layout and the gate reset check (every register-file clock gate open in reset). It ends with a line `N passed, M failed`; on a clean clone at commit e7093e0 with an empty HOME, `.ci/run` gave 24 passed, 0 failed in 38 min 47 s, at 03506bf on another build machine, beside a release run, in 53 min 56 s, and at 93a6c4c on a new machine, beside a release run, in 77 min 52 s (record `runs/release_1.1.rst`). `make signoff` rebuilds every level from this checkout to GDS and runs the sign-off command and the project's own checks (four-state simulation, scan shift through every chain, port traces, flat timing, the static drop with the engines' current spread, which stands in for sign-off's ir at the top, and the engine's port budgets as the routed top uses them, `make port-budgets`). It then lays out the margin revision as ECOs on the base layouts (`make margin-layout`, after `make margin-rtl` has applied `eco/margin.patch` and `eco/margin_bench.patch` to copies in `build/margin`), signs it off the same way and runs its checks (`make margin-checks`). `make -n signoff` lists the steps; `make signoff SIGNOFF_ARGS=--record` also writes the whole runs' figures into `runs/signoff.csv`, which the runs without it compare with. The release 1.1 run at e7093e0 took 3 h 7 min with 8 threads (layouts about 16 min, the four whole runs 2 h 20 min, the project's checks half an hour). `make handoff` gathers each level's hand-off views of each revision from the routed layouts (GDS, abstract LEF, the final netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode) into `build/handoff/REVISION/LEVEL/` with a `manifest.tsv` of sizes, checksums and the commit. It builds no layout and fails where a view is missing or empty. In the release 1.1 run's build it wrote 13 files for each of the four level-revision pairs.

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
