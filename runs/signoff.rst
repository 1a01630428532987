Sign-off runs
=============

Each level is judged by the machine's ``signoff`` command (version 1.6d) on its own configuration,
the engine first, since the top reads the engine's views and its run. The figures below are copied
from each run's report; the committed ``runs/signoff.csv`` holds the recorded figures.

Engine, run E13
---------------

``signoff run signoff/engine.toml -j 6 --record`` on the database of run E13 (commit ``d8d0c4a``
holds its flow; the run began on the working tree of that commit's parent with the same flow files).
Verdict: FAIL, with two checks open and listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, structure, design, grid, lvs, crossings, equiv, power, routing, bench,
       macros, coverage, ir, gatesim, parasitics, corners, drc, mutants, rtl, clocks, constrained,
       exceptions, sdc
     - pass (25 checks)
   * - slack
     - setup -4.3 ps at one endpoint (``u_transform.u_level2.offset3[2]`` into row buffer 1's
       ``wdata_in[13]``) in func and bist at SS; every other mode and corner passes; hold +4.3 ps
       worst (func, FF)
   * - electrical
     - slew: 44 pins at SS (28 at TT, 32 at FF) up to 358 ps against the library's 320 ps, all on the
       buffered ``scan_mode`` net (``hold7668`` and ``input245``, 96 loads after routing)
   * - antenna, frozen, rebuilt, levels, goals, faults
     - not applicable (the kit has no antenna rules; no frozen, rebuilt, fault or goal entries; the
       engine holds no hardened block)

.. list-table:: Main figures of E13
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (without fill and taps)
     - 38,209 (30,522 after synthesis)
   * - Cell area, utilisation (cells, taps and macros over the core)
     - 5,301 um2, 60.1%
   * - Wire length, router violations, DRC violations
     - 242,204 um, 0, 0
   * - Clock latency, skew, port-register skew, clock-pin slew (typical)
     - 568 ps (SS), 102 ps, 78 ps, 58.6 ps
   * - Power (workload ``test=images``), IR drop
     - 43.4 mW (25.2 mW in the SRAMs), 0.49% (3.45 mV) against the engine's 0.6%
   * - Coverage, mutants
     - 99.8% of lines and 99.7% of branches; 28 of 30 and 20 of 20

The ECO that should close both open checks was tried once on E13's routed database: the repairs
found 4 slew violations, 1 setup and 7 hold endpoints and touched 29 nets, but the detailed router
then treated the reloaded database as unrouted (486,218 violations at 30% of its first pass, 15 GB)
and the run was stopped. The ECO stage is not in the flow.

Earlier engine runs
-------------------

E10 and E12 are recorded in ``engine-clock-tree.rst`` with the causes found in their sign-off runs.
