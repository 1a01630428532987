Own checks seen failing
=======================

Each check that the project writes was run once on an input that it must reject. What was run and
what it printed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_flow.tcl`` (CI, engine placement)
     - The placed engine read with a constraint file that names a port that does not exist and sets no
       port delays
     - ``FAIL  ... every name matches (1 unmatched)`` (``port 'no_such_port' not found.``) and
       ``FAIL  check_setup finds no unconstrained endpoint``; the loose supply pins of cells added
       by repair failed it on the first real placement (``every supply pin is connected (2010
       loose)``), which led to the ``global_connect`` hook after detailed placement
   * - ``scripts/check_floorplan.tcl`` (CI, engine; top by hand)
     - Engine placed in the plan's 130 x 120 um outline (run E2); top placed with per-engine rounding
       (run T1)
     - ``FAIL  engine utilization 58.0% within 50 to 56%``; ``FAIL  channel 12.02 um, at most 12``
   * - ``scripts/check_cells.tcl``
     - Run E5's engine with every RVT cell swapped to its SLVT twin in a scratch database
     - ``FAIL  SLVT 73.0% of the cells, at most 25%``, exit 1
   * - ``model/gen_cases.py --check`` (CI)
     - A copy of the cases with one hex digit of record 3 changed
     - ``FAIL records.hex differ``
   * - ``model/rwe_decoder.py --selftest`` (CI)
     - 29 damaged records, made by the self-test itself, and a corrupted record file
     - every damaged record rejected; ``FAIL record 3: CRC ...`` on the corrupted file
   * - Reference model self-test (``model/rwe_model.py selftest``)
     - Copies of the model with one fault each (rounding in the two-phase form, a 15-bit row
       buffer, HH1 coded at 13 bits, a moved tail event, a parser without its CRC check, inverse
       rounding, halving at N = 63, a short escape prefix, the switch margin off by one)
     - every copy failed a check, with a non-zero exit

The benches' own checks were seen failing on copies of the RTL with planted faults, and the
sign-off tool's mutant check draws 50 more at each level (see the README).
