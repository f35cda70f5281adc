Clock edge bench: gated clocks and chip enables in every cycle
================================================================

The clock gates of release 1.3 remove clock edges that change no state,
so a gate held open, a chip enable held high or a gate clocked on the
wrong edge changes no output at the pins. The locked testbench and the
gating bench compare outputs only, and the mutant draws on the release
1.4 RTL left six such mutants as survivors or set aside
(*Mutant draws on the release 1.3 clock gating*, section *Release 1.4
RTL*). ``tests/txlc_clock_edges_tb.sv`` checks each memory's clock pin
and chip enable and each gated register group's clock in every cycle
against the *TXLC specification*, and takes part in sign-off's
``coverage`` and ``mutants`` checks through its ``[[extra_bench]]`` entry
in ``signoff/txlc.toml``.

Every run below used the release 1.4 RTL (``rtl/`` unchanged since
bde1a6d) with ``tb/`` and ``tests/cases/`` as locked.

How the bench sees the clocks
-----------------------------

A bench may not name signals inside the design, so the bench binds a
probe to module types, not instances: one to ``ICGx1_ASAP7_75t_R``,
which every ``txlc_clock_gate`` holds, and one to each of
``fakeram_256x64``, ``fakeram_256x128`` and ``fakeram7_64x256``. Each
probe takes its own path from ``%m`` and records the time of every rising
edge of ``GCLK`` or ``clk``, with ``ce_in``, ``we_in`` and ``addr_in``
for the memories, in a package queue. The bench maps the 32 paths to the
27 gates of the table *Clock gates* and the five memories, and fails if a
path is missing, doubled or names no gate of the specification. Sign-off's
mutant build keeps these instance names (a first run with a probe-only
version printed all 32 paths from ``mutants/bench2``).

At each falling edge of ``core_clk`` the bench takes the recorded edges.
An edge whose time is not that of the last rising edge of ``core_clk``
fails at once. The others are kept by cycle and judged once the stream
and the register traffic have stopped for 60 cycles, against
expectations that the bench forms from what it drove at the pins alone:
the samples taken (``car1_valid``, the 8-cycle rule and the reset
release of section *Carrier samples*), the receive samples, each register
access from the ``reg_clk`` edge that takes ``reg_req`` to its
``reg_ack``, and each core reset.

``scan_en`` and ``test_mode`` are tied to 0.

What is checked
---------------

Cycles are counted from the pin cycle *c* of a carrier sample or *r* of a
receive sample, with the specification's convention that a sample at the
north pins in cycle 0 is in the input register in cycle 1. An edge "at
*c* + 6" is the rising edge that begins cycle *c* + 6.

.. table:: Checks and their sources

   ===============================  =========================================================  ================================
   Clock                            Rule                                                       Specification section
   ===============================  =========================================================  ================================
   Every gate and memory            rising edges only at rising edges of ``core_clk``          Clock gating
   History gates (8)                one edge per sample taken, exactly at *c* + 6, no other    Clock gating, Pipeline and
                                                                                               latency
   Ring memory and its gate         two consecutive edges per sample taken, read then write,   Alignment ring, Clock gating,
                                    chip enable high at both, first at *c* + 2 or *c* + 3      Pipeline and latency
                                    and the same for every sample, no other edge
   Coefficient memory and gate      eight consecutive phase reads per sample taken, word       Coefficient memory, Estimate,
                                    8 x set + phase, phase 0 at a fixed offset from 2 to 9;    Clock gating
                                    one write of the addressed word per ``COEF_WRITE``, in a
                                    cycle with no phase read; otherwise clocked only while an
                                    access is pending, with chip enable low
   Capture memories and gates       one write per record word, at word *k*/4; one read of      Capture, Clock gating
                                    word *k*/4 of its own memory per register read of sample
                                    *k*; otherwise clocked only while an access is pending,
                                    chip enable low
   Table gates (4)                  edges only while an access is pending or in a core         Clock gating, Clocks, resets
                                    reset; at least one per access and per core reset          and modes
   Staging gates (4)                edges only during a write of that lane's staging           Clock gating, Registers
                                    register or a core reset; at least one per write and per
                                    core reset
   Capture word slot gates (6)      exactly one edge per stored sample of that slot, none      Capture, Clock gating
                                    outside a capture
   Memory, history and slot gates   no edge from the fourth edge after ``core_rst_n`` falls    Clocks, resets and modes
                                    to the fourth after it rises
   Pending-access memories          the coefficient and capture memories: at least one edge    Clock gating
                                    during every register access
   Each SRAM gate                   passes exactly the edges that its memory sees
   ===============================  =========================================================  ================================

An access is pending from the ``reg_clk`` edge that takes the request to
the last ``core_clk`` edge before the ``reg_clk`` edge ahead of the one
that raises ``reg_ack``, plus one cycle. An access that does not wait is
also held to six cycles after the taking edge (seven for a capture read),
from the *TXLC interface*, section *Register port* (performed in the
second to fourth cycle) with two cycles of margin. A staging write may
keep its gate open until four cycles after the ``reg_clk`` edge that sees
``reg_req`` low, because the older gates decode the address hold under
the synchronized request. A request cut by ``reg_rst_n`` may open gates
until four cycles after the third ``reg_clk`` edge of the reset and need
not open any. Samples taken less than 24 cycles before a core reset may
lose their edges to it and are not required.

Where the specification gives no exact cycle, the bench checks the bound
that it does give. It reads the ring and phase 0 offsets from the first
sample of each run, fails if they lie outside the bound, and holds every
later sample to them. The capture stores are checked against windows:
carrier slot stores and carrier word writes from *c* + 3 to *c* + 11,
residual ones from *r* + 3 to *r* + 10. The runs print what the design
does within these bounds:

.. code-block:: text

   txlc_clock_edges_tb: capture: first sample taken in pin cycle 3428: ring clocked 2 cycles later, phase 0 read 8 cycles later
   txlc_clock_edges_tb: capture: stores 4 to 4 cycles after the take, 3 to 3 after the receive sample; word writes 4 to 4 and 3 to 3

Runs
----

.. table:: Runs of the clock edge bench (sign-off's coverage build, draw 5)

   ===========  =======  =======  ========  =======  ======================================================================
   Run          Cycles   Samples  Accesses  Edges    Traffic
   ===========  =======  =======  ========  =======  ======================================================================
   ``stream``   10,379   490      199       19,878   D = 0, 255 and 3; 10 early samples, single carrier 2 strobes, pauses;
                                                     back-to-back sweeps with a ``COEF_WRITE`` waiting for the pause; four
                                                     coefficient sets
   ``resets``   6,345    248      115       9,744    a core reset in traffic, a ``reg_rst_n`` cutting a waiting
                                                     ``COEF_WRITE``, a staging write and a table write, a core reset with a
                                                     staging write, ``COEF_WRITE`` and capture read raised during it
   ``capture``  13,665   1,080    280       37,706   a capture of 1,024 samples at D = 1, G = 2, with 49 capture reads,
                                                     table, staging and ``COEF_WRITE`` accesses in traffic
   ===========  =======  =======  ========  =======  ======================================================================

Every run also reads and writes unlisted addresses and staging lanes 4 to
7. The three runs take 0.32 s of wall time in sign-off's coverage build
of draw 5 (0.10, 0.06 and 0.17 s), and all 18 runs of the three benches
1.9 s.

Faults applied by hand
----------------------

Each survivor of the release 1.4 draws was applied to a copy of the RTL
in a scratch folder outside the repository, and the bench was built as
sign-off's coverage build builds it (its Verilator command and models,
``-DFUNCTIONAL``, ``--x-initial unique``, ``--coverage-line``) and run
with ``+verilator+seed+1``. Seven more faults show that each of the
other kinds of check can fail. The unchanged copy passed all three runs.

.. table:: Hand-applied faults

   ========  ================================================  =======================  ==========================================================================
   Mutant    Fault                                             Runs that fail           First failure of the ``stream`` run, else of the run that fails
   ========  ================================================  =======================  ==========================================================================
   2, 11     carrier 1 chip enable held at 1                   stream, resets, capture  carrier 1 capture memory chip enable high in cycle 55 (read word 0), where
                                                                                        no capture write or register read of its record is due
   3, 9      ring enable, gate and chip enable, held at 1      stream, resets, capture  ring memory clocked in cycle 6, during the core reset
   3, 109    carrier gate enable's ``access_pending`` at 1     stream, resets, capture  carrier 1 capture memory clocked in cycle 6, during the core reset
   4, 11     residual word slot 2 gate on the inverted clock   capture                  u_capture.g_word[2].u_residual_gate rises at 3280.144 ns, 0.471 ns after
                                                                                        the last rising edge of core_clk (cycle 3482)
   4, 18     carrier gate enable's ``carrier_write`` at 1      stream, resets, capture  carrier 1 capture memory clocked in cycle 6, during the core reset
   5, 101    carrier gate enable held at 1                     stream, resets, capture  carrier 1 capture memory clocked in cycle 6, during the core reset
   added     conjugate history gate 3 open                     stream, resets, capture  u_history.g_conjugate[3] passes an edge in cycle 6, during the core reset
   added     square history gate 2 closed                      stream, resets, capture  u_history.g_square[2] passes no edge in cycle 3340, the history shift of
                                                                                        the sample taken in pin cycle 3334
   added     table gates without the reset term                resets                   u_crossbar.g_table[0] passes no edge in cycles 3839 to 3854, during the
                                                                                        core reset
   added     staging gates without the reset term              resets                   u_coef.g_stage[0] passes no edge in cycles 3839 to 3854, during the core
                                                                                        reset
   added     coefficient memory gate on the phase read alone   stream, resets, capture  the write of 0x0005 taken in cycle 338: no write of word 16 with chip
                                                                                        enable high on the coefficient memory in cycles 339 to 350
   added     residual memory chip enable without the read      stream, resets, capture  the read of 0x1bff taken in cycle 3157: no read of word 255 with chip
             term                                                                       enable high on the residual capture memory in cycles 3158 to 3164
   added     carrier word slot 1 gate open                     stream, resets, capture  u_capture.g_word[1].u_carrier_gate passes an edge in cycle 6, during the
                                                                                        core reset
   ========  ================================================  =======================  ==========================================================================

The bench reports the first two failures of each clock and kind and
counts the rest, so a gate held open fails in the power-on reset and
again once the core is out of reset, as in the ``stream`` run of mutant
9 of draw 3:

.. code-block:: text

   BENCH FAIL stream: cycle 3304: ring memory clocked in cycle 6, during the core reset
   BENCH FAIL stream: cycle 3304: ring memory clocked with chip enable high in cycle 28, which is neither the read nor the write of a sample taken
   BENCH FAIL stream: cycle 3304: ring memory: 3275 more edges outside the cycles of the specification

The carrier gate faults give ``carrier 1 capture memory clocked in cycle
28 with chip enable low, outside any register access and carrier word
write`` in the same place.

Mutant draws
------------

The five draws ran with all three benches, two at a time, ``-j 4``::

    signoff run signoff/txlc.toml --only mutants,coverage --out build/clock_edges/default -j 4 -v
    signoff run signoff/txlc.toml --only mutants,coverage --seed N --out build/clock_edges/seedN -j 4 -v

N runs from 2 to 5. The draws ran twice, the first time before the bench
capped its failure reports per clock, and both rounds gave the same
verdicts, equivalents, survivors and mutants caught by this bench. Only
the locked testbench's run that caught a mutant first differs between
the rounds, because the runs end in another order. The figures below are
those of the second round. Every run passed both checks. Coverage is unchanged,
100% of lines (436 of 436) and 99.351% of branches (153 of 154), the
``test_mode`` arm of ``txlc_reset_sync`` still uncovered.

.. code-block:: text

   default  pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   2        pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   3        pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   4        pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   5        pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. table:: Caught mutants (all 30 / control 20)

   =======  ==============================  ================  ================  ===========================  =========
   Draw     Before: locked and gating       After: with the   Proved            Caught first by the clock    Survivors
            benches, 8afa9b5                clock edge bench  equivalent after  edge bench
   =======  ==============================  ================  ================  ===========================  =========
   default  30 / 20                         30 / 20           none              none                         none
   2        29 / 20, survivor 11            30 / 20           5                 11, 97 (``resets``)          none
   3        30 / 19, 9 set aside,           30 / 20           90                9, 109 (``resets``)          none
            survivor 109
   4        28 / 20, survivors 11, 18       29 / 20           99                11 (``capture``), 18, 26     8
                                                                                (``resets``)
   5        30 / 19, survivor 101           30 / 20           none              101 (``resets``)             none
   =======  ==============================  ================  ================  ===========================  =========

Mutants 97 of draw 2 and 26 of draw 4 hold a table gate's enable at 1
and were proved equivalent before. They break the specification's
*Clock gates* table, whose table gates open only during an access or a
core reset, and the bench now catches them first. Sign-off's notes give
the locked testbench alone 96.7% of all and 95.0% of control mutants in
draws 2 and 3, 86.7% and 100.0% in draw 4 and 100.0% and 95.0% in draw
5. Draw 4's figure was 93.3% before, because 26 was then proved
equivalent and replaced, while here it is caught by this bench and so
counts as missed by the locked testbench, and 8 stayed undecided.

Survivor
--------

Mutant 8 of draw 4 inverts bit 10 of the 17-bit difference that sets
``STATUS.CLIP`` (``rtl/txlc_cancel.sv:52``). It involves no gate. A
difference leaves the 16-bit range only when bits 16 and 15 differ, so
bit 10 never changes the flag, and the statement of the *TXLC interface*
(section *Registers*, ``STATUS.CLIP``) stays true. In the release 1.4
round the proof replaced it within its time-out. Here it stayed
undecided in both draw 4 runs, this one beside draw 3 and an earlier
one with the probe-only bench that ran alone. No bench can catch it.

Not checked
-----------

- Scan shift and scan capture: ``scan_en`` and ``test_mode`` stay at 0.
- The SRAMs' write data, read data and the ring's addresses. The bench
  checks the coefficient addresses, the capture word addresses and every
  write enable.
- A capture restarted during a capture, and a core reset during a
  capture.
- Whether a capture read waited behind a capture write. The traffic is
  random, and the bench counts neither case.
- The exact cycles that the specification leaves open (next section).
  The bench holds the design to the bound and to one offset for each
  run, so a change of offset between two runs would pass.
- The window of a pending access is longer than the pending signal:
  ``reg_ack`` bounds a waiting ``COEF_WRITE`` only to within about two
  ``reg_clk`` cycles, and a non-waiting access to six cycles after its
  taking edge. A build of the bench with that limit at four also passed
  all three runs, so in these runs no gate passed a pending access's
  edge later than four cycles after the taking edge.
- The design check's inputs list the locked testbench only, so sign-off
  does not judge this bench's portable forms. The bench names no signal
  inside ``dut``, uses no DPI and writes no file.

Statements the specification lacks
----------------------------------

- *Alignment ring*, *Pipeline and latency*: the edges at which the ring
  is read and written, counted from the pin cycle of the take. "The read
  of *m* - ``D`` comes in the cycle after sample *m* is taken" leaves
  open whether the take is the pin cycle or the input register's, and
  whether a memory access "in" a cycle uses the edge that begins it or
  ends it. The ring check needs it, and checks *c* + 2 or *c* + 3.
- *Coefficient memory*, *Pipeline and latency*: the edge of the phase 0
  read counted from the pin cycle. "Three cycles ahead of its use" does
  not say which stage is the use. The phase read check needs it, and
  checks 2 to 9.
- *Capture*: the edge of each word slot store and each word write,
  counted from the take (carrier) and from the receive sample
  (residual), and whether both carrier memories are written at the same
  edge. The slot and word checks need it.
- *Clock gating*: the cycles in which ``pending`` rises and falls,
  counted from the ``reg_clk`` edge that takes the request, and the
  bound for an access that waits. The table, memory and pending-access
  checks need it.
- *Clock gating*: for how long a staging gate may stay open, whether in
  the write cycle alone or for the whole synchronized request, which
  lasts past ``reg_ack``, and whether a read of a staging register opens
  it. The staging check allows the whole request, and writes only.
- *Clock gating*, *Clocks, resets and modes*: from which edge to which
  edge the table and staging gates are open during a core reset, and
  that the memory, history and word slot gates stay closed then. The
  reset checks need it.
- *Capture*: that a capture memory's chip enable is high only for a
  register read of its own record and for its capture writes, though its
  gate opens during every access. The capture chip enable check needs it.
