Two output lanes: E17 and T28 at the second freeze
==================================================

E16 and T27 met timing and routed clean, but the engine missed the
specification's 528 cycles a block: a long literal run could leave only after
it had ended, at 8 bytes a cycle, and the sequences that closed meanwhile
filled the sequence queue (design review row C2). The bench measured 931
cycles in the workload run and 971 in the random run. We compared candidates
before any layout (block_cycles_candidates.rst) and built two output lanes per
engine, which take alternate blocks, each with its own packer, a 32-entry lane
queue and 16 words of literal read-ahead ("Output lanes" in the plan, review
rows L1 to L10). The RTL was frozen again at e015e0d, and both levels were
laid out from it with 8 threads. A rebuild of both levels in an empty build
folder gave E17's figures again at every stage and T28's final figures.

Layout fixes on the way
-----------------------

- The top's sequencer chose one of twelve lanes' beats in the same cycle as
  the output slice. At placement the twelve-way select left the top 206 ps
  short. The chosen beat is now registered before the slice (9d1e329), which
  met placement with 58 ps to spare.
- The second lanes' link wires did not fit the spine of 49.7 um: global
  routing left 2,211 gcell edges short of tracks. The spine is 64.8 um since
  e015e0d. T28's global route leaves 2 edges short, which detailed routing
  resolved with no violation.
- ``make bumps`` wrote the bump file again for the new die (8a88223), since
  ``make bumps-check`` failed on T28's floorplan. The top's sign-off run used
  the new 1,376 VDD and 1,360 VSS source points.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - E17 WNS / TNS / hold (ps)
     - T28 WNS / TNS / hold (ps)
   * - placement
     - 4.6 / 0 / -5.5
     - 45.7 / 0 / 3.0
   * - clock tree
     - 3.1 / 0 / 5.9
     - 4.6 / 0 / 5.6
   * - global route, repaired (estimate)
     - 9.3 / 0 / 7.1
     - -27.0 / -2,381 / 3.0
   * - detailed route, extracted
     - 18.6 / 0 / 6.4
     - -4.8 / -5 / 3.6
   * - final, after the routed edit
     - 18.5 / 0 / 7.1
     - 4.9 / 0 / 6.5

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - E16 / T27 (one lane, ef8dce2)
     - E17 / T28 (two lanes, e015e0d)
   * - block cycles, workload run (limit 528)
     - 931
     - 527
   * - synthesized cells, engine / top
     - 41,278 / 41,134
     - 52,825 / 51,084
   * - routed cells, engine / top
     - 47,825 / 56,501
     - 61,442 / 71,918
   * - engine die, utilization
     - 22,297 um2, 60.8%
     - 188.4 x 136.1 um (25,631 um2), 61.8%
   * - top die, utilization
     - 584.9 x 306.7 um, 81.8%
     - 624.7 x 339.1 um, 80.3%
   * - sign-off setup / hold, engine
     - +21.8 / +5.2 ps
     - +24.3 / +6.9 ps
   * - sign-off setup / hold, top
     - +20.5 / +7.0 ps
     - +15.3 / +6.5 ps
   * - flat setup / hold (``make flat``)
     - +6.6 / +0.3 ps
     - +9.2 / +3.6 ps
   * - flat clock insertion / skew
     - 471.4 / 76.8 ps
     - 496.4 / 44.6 ps
   * - power, engine / top (sign-off)
     - 188.4 / 1,158.1 mW
     - 192.1 / 1,183.4 mW
   * - top drop, sign-off (listed, tool:)
     - 5.74% / 4.94%
     - 5.08% / 5.14%
   * - top drop, spread estimate (``make ir-spread``), with the engine's 0.34%
     - 1.04% / 1.46%
     - 0.75% / 0.94%, with the engine 1.09% / 1.28%
   * - input rate, top bench (limit 40,000)
     - 47,190 B/kcycle
     - 47,087 B/kcycle
   * - SLVT share, engine / top
     - 18.2% / 6.9%
     - 17.0% / 6.9%
   * - whole sign-off, engine
     - OPEN (block cycles)
     - PASS
   * - whole sign-off, top
     - OPEN (ir, levels)
     - OPEN (ir only)

Sign-off
--------

The engine's whole run (``signoff run signoff/lz4_engine.toml -j 4 --record``,
24 minutes) on E17::

    PASS  slack        36 of 36 items passed, 545 s
    PASS  drc          3 of 3 items passed, 1339 s
            note: the deck ran on 54 of the die's 266 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1434 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS lz4_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run (``-j 8 --record``, 59 minutes) on T28, after the
engine's::

    OPEN  ir           0 of 2 items passed, 1582 s
            fail drop/VDD: 5.0827 % (at most 2.5), 35.6 mV at u_engine2 (504.144, 67.844)
            fail drop/VSS: 5.1383 % (at most 2.5), 36 mV at u_engine2 (504.144, 67.46)
    PASS  drc          3 of 3 items passed, 3561 s
            note: the deck ran on 429 of the die's 2142 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN esterhazy_cmp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The ir rows are the listed 'tool:' rows: sign-off takes each engine's current
in on its centre line. ``make ir-spread`` on T28 with E17's sign-off power::

    VDD  1.23 W  worst drop 5.3 mV = 0.75% (limit 2.5%), with the engine's 0.34% 1.09% (limit 3.0%)  PASS
    VSS  1.23 W  worst drop 6.6 mV = 0.94% (limit 2.5%), with the engine's 0.34% 1.28% (limit 3.0%)  PASS

Own checks on E17 and T28: ``make flat`` FLAT PASS (setup +9.2 ps in func,
hold +3.6 ps in func and shift), ``make equivalence`` EQUIVALENT at both
levels, ``make xcheck`` and ``make scanshift`` PASS (16 engine chains, 17 top
chains in 6,274 shift cycles), ``make porttraces-compare`` equal (22,185
transfers of six engines), both floorplan and scan checks PASS, ``make slvt``
17.0% and 6.9%, ``make bumps-check`` PASS after ``make bumps``.

Not checked or thin
-------------------

- Flat hold is +3.6 ps, on ``m_axis_tready`` into the output slice, whose
  budget flat timing takes from the mean clock arrival over the engines'
  registers too.
- Sign-off's deck drew 54 of 266 windows in the engine and 429 of 2,142 at the
  top.
- The register files have a typical view only, so power and drop are
  estimates.
- The engine's first whole run took the bench as it stood at bf5dbef. A second
  whole run on E17 at b3a74fe, with the pause, read-ahead and timing runs in the
  bench (``-j 8 --record``, 14 minutes), gave SIGNOFF PASS again with the same
  figures and one standing mutant (26, 29 of 30 caught). The top's whole run
  took the top bench as it stood at 2cebd4b; its later steps ran only under
  ``--only lock,design,bench,coverage,mutants``.
- Mutants left standing after these runs: engine 23 and 29 (26 is argued in
  the bench notes), top 19 (a pipeline-busy term, which moves only credit
  timing that the interface leaves free).
