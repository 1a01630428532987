Surviving mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic at each
level, and a mutant is caught when some bench run fails or hangs. At ``739a858`` both levels passed
the bars (26 of 30 and 14 of 20) with six survivors: engine 8 and 20, encoder 11, 25, 97 and 109.
Four of them change behaviour that the specification can state and the benches did not look at. The
specification and the interface description now state each rule, the benches check it, and all
four are caught. Engine 20 and encoder 11 keep the reasons given below.

Runs
----

Each level was run before and after the bench changes, with the RTL unchanged and each run in its
own output folder::

    signoff run signoff/engine.toml -j 4 --only mutants --out OUT
    signoff run signoff/encoder.toml -j 4 --only mutants --out OUT

.. list-table::
   :header-rows: 1

   * - Level
     - Before (bench of ``cda8a93``)
     - After (bench of ``b0664ab``)
     - RTL simulation after
   * - Engine
     - 28 of 30, 19 of 20 (two more proved equivalent); survivors 8, 20 and 101
     - 29 of 30, 20 of 20 (two more proved equivalent); survivor 20
     - 3.5 s (4.0 s in the previous record)
   * - Encoder
     - 28 of 30, 18 of 20; survivors 11, 25, 97 and 109
     - 29 of 30 (one more proved equivalent), 20 of 20; survivor 11
     - 9.2 s (8.9 s in the previous record)

The engine's control draw before the changes held a survivor that the record of ``739a858`` did not
show: mutant 101, ``drain_ctrl.sv:165``, where the tile number and rows are loaded in every state but
the header state. The record of ``739a858`` gives 20 of 20 for the same RTL and bench, and the
cause of the difference was not found. In the draw after the changes, number 101 is a different mutant (``packer.sv:40``, caught), so the
drain-control mutant was tried by hand instead (see below). The encoder's mutant check took 837 s
before and 602 s after, on a shared machine. The CI checks at ``b0664ab`` (``design``, ``bench``,
``coverage`` and ``mutants`` at both levels) repeated the after column exactly. Their ``lock`` check
had no lock to compare from the checkout they ran in, so it was not compared.

What caught each mutant
-----------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule, where it is stated
     - Check
     - Run that failed first
   * - Engine 8: ``tile_buffer.sv:117``, chip enable of tile-buffer bank 3 stuck at 1
     - No SRAM is enabled once the engine has been idle for eight cycles with no work at its inputs
       (specification, engine partition, SRAM enables)
     - The SRAM models check every enable against a flag that the engine bench raises after eight
       idle cycles
     - ``test=bist,seed=4``: ``SRAM enabled while its engine is idle (we_in 0, addr_in 1)`` in
       ``u_tb3``
   * - Encoder 25: ``frame_ctrl.sv:254``, ``settle == '0`` inverted
     - After a time-out, beats up to cycle ``L + N + 4`` are forwarded and beats from ``L + N + 5``
       are dropped (interface description, time-out and abort)
     - The ``abort`` run offers one beat in cycle ``L + 204`` and, in a second frame, one in cycle
       ``L + 205`` with ``INACTIVITY`` 200, and compares the frame header's dropped count and
       ``DROPPED``
     - ``test=abort,seed=5``: ``frame 25: dropped beats is 0, expected 1``
   * - Encoder 97: ``collar_ram256x64.sv:33``, ``!scan_mode`` stuck at 1 in bank 3 of engine 1
     - No SRAM is enabled in scan mode (specification, test, and SRAM enables)
     - The SRAM models check every enable against ``scan_mode``. The ``resets`` run now holds
       ``scan_mode`` for 600 cycles while the engines code a frame, then resets every domain
     - ``test=resets,seed=9``: ``SRAM enabled while scan_mode is high (we_in 1, addr_in 48)`` in
       engine 1, ``u_tb3``
   * - Encoder 109: ``tap_ctrl.sv:209``, the load condition of ``status_hold`` stuck at 1
     - The ``clk`` side holds the status word from the request until the copy is made, so a
       Capture-DR in the third ``tck`` cycle after a pause shows the status from before the pause
       (specification, test, TAP)
     - The three ``bist_fault`` runs stop ``tck`` across the end of the BIST run, after an edge of
       phase 0, 2 and 4 of the 6-cycle handshake, and capture MBIST_STATUS in the third cycle after
       the restart
     - ``test=bist_fault,seed=12,...,tck_pause=4``: ``MBIST_STATUS captured in the third tck cycle
       after the restart shows busy 0 done 11111111, expected the word from before the stop``

The time-out latency follows from the input stage and frame control: a beat at the pins in cycle
``L`` is forwarded in cycle ``L + 1``, the quiet count starts in ``L + 3`` and reaches ``N`` in
``L + N + 3``, and the flush pulse follows in ``L + N + 5`` and clears the owed counts at its end. A
beat at the pins in cycle ``L + N + 5`` reaches the forwarding stage in ``L + N + 6`` and finds none
owed. The mutant flushes one cycle later. The bench places
both beats by cycle and checks that each is on the pins in its cycle.

The mutant of 109 shows only when ``tck`` stops while a request is open and its word not yet
copied. By reading the RTL, that is two neighbouring phases of the six, so three stops two phases
apart always meet one of them. In sign-off's mutant run the stop after phase 4 caught it. Whether
the other two stops also ran on the mutant, and passed, was not looked at.

Checks seen failing
-------------------

Every new check failed on its mutant in sign-off's own mutant runs (lines above). The engine's
checks were also run by hand on copies of the RTL in the build folder, with the engine bench built
by Verilator as sign-off builds it:

- ``tb_ce`` with bank 3 forced on (mutant 8): ``images``, ``stalls`` and ``bist`` all failed, for
  example ``SRAM enabled while its engine is idle (we_in 0, addr_in 92)`` at 72,987 ns in
  ``images``.
- ``tile`` and ``rows`` loaded outside the header state (the earlier mutant 101): ``images``
  failed with ``in scan mode dr_req 1 al_req 0 dr_valid 0 dr_rows 44, expected the request held
  with 37 rows``, and ``stalls`` passed. In functional mode bank 0 keeps the header row on its read
  port from the header read to the first row read, so the mutant loads the same value. In scan mode
  the collar returns the captured write data instead, and the rows on ``dr_rows`` change while the
  request is held, which the interface does not allow.

The first version of the encoder's scan window left ``scan_mode`` on a rising edge of ``clk``. The
SRAM models then read the enable after it had risen and the flag before it had fallen, and the
check failed on the unmutated design in sign-off's mutant build. The window now ends on a falling
edge, as the engine bench's does.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the specification says
     - What the mutant changes at the ports
     - Outcome
   * - Engine 20: ``clock_gate.sv:10``, clock of the gate of pixel FIFO entry 0 inverted
     - The sender holds four pixel credits an engine and spends one on each beat (interface
       description, pixels, and specification, ingress).
     - The entry is written at the falling edge of the cycle of the push instead of at the end of
       it, with the same data, because ``st_data`` comes from a register at the pin. The two differ
       only if a pop reads the entry in the cycle that a push writes it, which needs a fifth beat
       in a full FIFO, so a sender that breaks the credit rule.
     - Survives. Killing it needs a credit overrun, which the interface forbids and gives no
       outcome.
   * - Encoder 11: ``engine_memories.sv:58``, the start gate ``!bist_busy`` of engine 7 stuck at 1
     - ``bist_start`` is ignored while a run is on (interface description, engine ports).
     - At the top, none. The frame control starts BIST only when the engines are idle, and keeps
       further starts out until every engine's ``bist_busy`` has been seen low, so no start reaches
       a running engine.
     - Survives at the top. The engine bench's ``bist`` runs pulse ``bist_start`` again 3,900 to
       4,900 cycles into the run after the abort and check that the run keeps its 5,122 cycles and
       its fail bits. In an earlier pass a hand run on a copy of the RTL with
       ``start_run = bist_start`` failed that check (``run after the abort: bist_busy high for 5979
       cycles, expected 5122``).

Lockstep runs of an earlier pass, with the reference RTL and sign-off's mutated netlist side by
side, found no output of the encoder that differed for mutant 11 in any of the twelve runs, and
none of the engine that differed for mutant 20 in any of the seven.

Not done
--------

None of the survivors was proved equivalent by a tool. Their reasons come from reading the RTL and
the specification. The abort's own latency (from the APB write to the first dropped beat) is given
only as a bound, because the write crosses from ``apb_clk``, and no run tests it at a cycle.
The SRAM models check the idle and scan rules only. The pairing of the tile-buffer banks and the
other uses in the table of SRAM enables are stated but not checked, because each SRAM model sees
only its own pins, and sign-off does not let a bench reach inside the design to compare them.
