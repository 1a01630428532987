Frame closed by full indexes
============================

A frame stops dispatching when every enabled engine has accepted 512 tiles of it, and then closes
with reason 5 once the dispatched tiles are written. Each engine codes a tile in about 2,580
cycles, so the close comes about 1.3 million cycles after the frame opens, whatever the number of
engines. That is far beyond the 40 s that sign-off allows all the bench's runs together, so the run
is not among sign-off's bench runs: it is ``make long-index-full`` (encoder bench,
``+test=index_full +seed=13``, with the grant-latency checker bound in, see ``runs/grant-check.rst``),
which CI runs through ``make test`` after ``make bench-bound`` has built the bench, in about 50 s on
this machine.

A full index on every enabled engine is reachable only with four engines or fewer: eight engines
would need 4,096 tiles, and a frame holds at most 2,176. The run enables four engines drawn from
the seed (``11010001`` for seed 13), configures a full 32 x 68 frame and offers tiles 0 to 2,048
without ``cmd_last``, one command more than the four indexes hold. The images are drawn at random
from all 56 generated test images.

The run checks:

- that the 2,049th command is not accepted before the frame's header is written, and that the
  header is written within 100,000 cycles of the 2,048th command's acceptance (the close comes
  about 32,300 cycles after it: the last engines' queued tiles and the merge of 2,048 index
  entries);
- through the frame checker, every record row against the reference model, the tile table, the
  header fields and close reason 5;
- 2,048 records, 128 missing tiles, no duplicate, and 512 records from each enabled engine and none
  from the others;
- ``LAST_FRAME``, ``LAST_END`` (with the reason) and ``DROPPED`` after the extra command's 256 beats
  were dropped as strays;
- a following 4 x 2 frame with ``ENGINE_EN`` unchanged, whose ``cmd_first`` must be accepted within
  20,000 cycles of the frame's close and whose tiles must be written by the enabled engines.

A second run, ``make long-index-full-last`` (``+test=index_full_last +seed=14``), enables engines 0
to 3, offers 2,048 commands with ``cmd_last`` on the last, and expects close reason 1, 2,048
records with none missing and 512 from each engine; the next frame follows with ``ENGINE_EN``
unchanged under the same 20,000-cycle bound. CI runs it through ``make test`` as well.

Result
------

Both runs pass on the top RTL of commit ``a419bab`` (the bench of commit ``d4768ae``, grant-latency
checker bound in), in 30 s and 31 s. The engines that took 512 tiles now get their withheld
command credit back with the frame start that the top sends when the frame closes, so the next
``cmd_first`` is accepted 2 and 8 cycles after the header::

    [1346540.5 ns] frame 0 checked: 2048 records, 128 missing, 0 duplicate, 0 dropped, end 318510, reason 5
    [1347176.0 ns] index_full: cmd_first accepted 2 cycles after 1347173.8 ns, engine 0
    [1353359.5 ns] frame 1 checked: 8 records, 0 missing, 0 duplicate, 256 dropped, end 1521, reason 1
    BENCH PASS

    [1346246.5 ns] frame 0 checked: 2048 records, 0 missing, 0 duplicate, 0 dropped, end 320051, reason 1
    [1346255.0 ns] index_full_last: cmd_first accepted 8 cycles after 1346247.5 ns, engine 0
    [1352197.5 ns] frame 1 checked: 8 records, 0 missing, 0 duplicate, 0 dropped, end 1111, reason 1
    BENCH PASS

On the top RTL before that change (commit ``6575776``) both runs fail, because the engines kept
their credit until the next frame opened and the input stage accepts a ``cmd_first`` only for an
engine that holds one::

    index_full: cmd_first offered with ENGINE_EN 11010001 not accepted within 20000 cycles after 1347173.8 ns (cmd_ready 0)
    index_full_last: cmd_first offered with ENGINE_EN 00001111 not accepted within 20000 cycles after 1346247.5 ns (cmd_ready 0)

An earlier version of ``index_full`` set ``ENGINE_EN`` to 0xFF for its follow-up frame; the four
engines that the full frame had not used still held credits, so it passed on that RTL and did not
show the stall.

Faults in the input stage's tile count
--------------------------------------

The input stage counts the tiles dispatched in a frame and raises its full signal when the count
reaches 512 for each enabled engine. Two one-line faults in that count passed every test that CI
ran at commit ``882f1f8``, because none of those runs fills every enabled engine's index:

- the comparison taking bits 12 to 10 of the count instead of 12 to 9, so that the full signal
  would come at 1,024 tiles an engine with one to three engines enabled, and never within a frame
  of at most 2,176 tiles with four or more (read from the expression, not simulated);
- the count adding 0 instead of 1, so that it stays at 1 after the frame opens and the full signal
  never comes.

Each fault was put into a copy of the top RTL of commit ``882f1f8`` and run with ``make
long-index-full``. With either fault the four engines withhold their command credits at 512 tiles,
the extra command waits at the pins with ``cmd_ready`` low, and the frame does not close. On the
bench of ``882f1f8`` both copies ran on until the bench's watchdog at 1,801,000 ns; with the bound on
the close that the run now checks, both fail on it::

    [1314248.5 ns] index_full: 2048 commands accepted
    BENCH FAIL at 1414249.500 ns: frame with full indexes not closed within 100000 cycles of its command 2048 (cmd_ready 0)
    BENCH FAIL: 1 checks failed

On the unchanged RTL both runs pass with that bench (``index_full`` in 45 s, ``index_full_last`` in
44 s, after a build of the bound bench of about 700 s), and print the same frame lines as quoted
under Result.

``index_full_last`` passed on both faulty copies: its frame stops on the ``cmd_last`` of the 2,048th
command, the command at which the full signal rises on the unchanged RTL, so its close reason and
records stay the same and the run cannot show either fault.

Not run
-------

Only seeds 13 and 14 were run, with four engines. Full indexes with one, two or three enabled engines, a
close by full indexes that meets an abort or a time-out, and the run on the synthesised or final
netlist were not run. Sign-off's coverage and mutant figures do not include these runs, so the
close by full indexes still counts as uncovered there.
