Mutant draws on the release 1.3 clock gating
============================================

Release 1.3 puts clock gates on the ring memory, the three capture
memories, the coefficient memory, the history line (four gates of eight
square entries and four of eight conjugate entries) and the four lanes of
the pruning table (*TXLC specification*, section *Clock gating*). These
draws show whether the benches catch mutants in that logic. They ran
outside CI, with ``-j 4``, on the RTL of commit 52d2146, each draw in its
own output folder::

    signoff run signoff/txlc.toml --only lock,design,bench,mutants,coverage --out build/ci/mutants-s7-gating -j 4
    signoff run signoff/txlc.toml --only lock,design,bench,mutants,coverage --out build/ci/mutants-s7-seedN-gating --seed N -j 4

N runs from 2 to 5. These runs include the gating bench
``tests/txlc_gating_tb.sv`` as an ``[[extra_bench]]``. A first round of the
same five draws ran on the locked testbench alone (``build/ci/mutants-s7``
and ``build/ci/mutants-s7-seedN``), on the working tree before the
coefficient memory's gate went in and before the history line was regrouped
by kind. A second round with the gating bench ran on commit be33a72 and gave
the same verdicts as the final one. The draws of all rounds are the same
apart from line numbers, net names and the mutants that fall in the
changed lines. Mutant numbers differ between rounds, and the numbers below
are those of the final round.

Results
-------

Every run passed lock, design, bench, coverage and mutants::

    PASS  mutants      2 of 2 items passed, 123 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. table:: Caught mutants (all 30 / control 20), equivalents replaced by the proof

   =======  ====================  ==================  =================  =========
   Draw     Locked testbench,     With gating bench,  Proved equivalent  Survivors
            first round           52d2146             (replaced)
   =======  ====================  ==================  =================  =========
   default  30 / 20               30 / 20             none               none
   2        29 / 20               29 / 20             5, 97              11
   3        29 / 19               29 / 19             90                 9, 109
   4        27 / 20               28 / 20             8, 26, 31, 99      11, 18
   5        30 / 19               30 / 19             none               101
   =======  ====================  ==================  =================  =========

The gating bench adds no caught mutant to these draws. Every mutant that
changes an output was already caught by the locked testbench, and every
survivor changes no output. Mutant 8 of draw 4 (bit 10 of the clip
subtraction) survived in the first two rounds and was replaced by the proof
in the final one. Whether its proof finishes within the time-out depends on
the machine's load, so draw 4 gives 27 or 28 of 30.

Mutants in the gated logic
--------------------------

The table lists every drawn mutant in a gate enable, a gated clock,
``access_pending``, an SRAM chip enable, the history line or the pruning
table. Mutants of the SRAM data and write enable pins and of the capture
read decode are left out. "Caught first" is the run that
``mutants/mutants.csv`` names, which is a run of the locked testbench each
time. The last column shows the gating bench on its own. Its three runs
were repeated on signoff's mutant build of each draw (``mutants/bench1``,
with ``+signoff_mutant=N``).

.. table:: Gated-logic mutants of the final round

   =======  ===  ===========================================================  ==========  =============  ======================
   Draw     No.  Change                                                       Verdict     Caught first   Gating runs that fail
   =======  ===  ===========================================================  ==========  =============  ======================
   default  1    table lane 3 SQ entry bit 2 inverted on its hold path        caught      late_rx        history, ring, capture
   default  13   coefficient staging gate 0 ENA stuck at 1 (older gate)       caught      late_rx        history, ring, capture
   default  17   coefficient memory clock pin inverted                        caught      late_rx        history, ring, capture
   default  20   table lane 2 SQ write condition inverted                     caught      late_rx        history, ring, capture
   default  22   table lane 0 CJ bit 2 stuck at 1 after the write mux         caught      saturation     history, ring, capture
   default  26   table lane 0 SQ reset value bit 4 inverted                   caught      core_reset     history
   default  101  table lane 0 SQ write condition stuck at 1                   caught      late_rx        history, ring, capture
   default  102  table lane 3 CJ lane compare stuck at 1                      caught      ring           history, ring, capture
   default  103  carrier 1 memory chip enable, write term inverted            caught      capture_align  capture
   default  107  carrier 2 memory chip enable, write term inverted            caught      capture_align  capture
   2        7    square history gate 1 ENA stuck at 1                         caught      late_rx        history, ring, capture
   2        11   carrier 1 memory chip enable stuck at 1                      survived    none           none
   2        17   ring memory gated clock stuck at 1                           caught      cadence        ring, capture
   2        25   table lane 3 CJ write data bit 0 stuck at 0                  caught      ring           history, ring, capture
   2        97   table gate 2 enable, reset term stuck at 1                   equivalent  none           none
   2        99   table lane 0 CJ phase compare stuck at 0                     caught      latency        history, ring, capture
   2        106  table lane 0 CJ write condition stuck at 0                   caught      latency        history, ring, capture
   3        2    table lane 0 SQ reset condition never true                   caught      core_reset     history
   3        9    ring memory enable (gate and chip enable) stuck at 1         survived    none           none
   3        11   coefficient memory chip enable, read term inverted           caught      latency        history, ring, capture
   3        14   residual word gate 1 clock stuck at 1 (older gate)           caught      reg_reset      capture
   3        18   table lane 3 SQ write data bit 0 stuck at 0                  caught      late_rx        history, ring
   3        23   table lane 1 CJ phase bit 1 stuck at 1                       caught      latency        history, ring, capture
   3        27   square history group 1 entry bit inverted                    caught      sets           history, ring, capture
   3        29   table lane 3 CJ phase constant bit 0 inverted                caught      latency        history, ring, capture
   3        91   table lane 2 CJ phase compare stuck at 0                     caught      latency        history, ring, capture
   3        95   carrier word gate 2 enable compare inverted (older gate)     caught      reg_reset      capture
   3        98   residual word write decode inverted (residual memory gate)   caught      reg_reset      capture
   3        109  carrier memory gate enable, access_pending stuck at 1        survived    none           none
   4        3    table lane 3 SQ write condition stuck at 1                   caught      late_rx        history, ring, capture
   4        11   residual word gate 2 clock inverted (older gate)             survived    none           none
   4        15   carrier 2 memory chip enable inverted                        caught      capture_align  capture
   4        17   ring memory chip enable pin stuck at 0                       caught      cadence        ring, capture
   4        18   carrier memory gate enable, write term stuck at 1            survived    none           none
   4        19   table lane 3 CJ write data bit 4 stuck at 1                  caught      cadence        history, ring
   4        24   ring memory enable (gate and chip enable) inverted           caught      cadence        ring, capture
   4        26   table gate 2 enable stuck at 1                               equivalent  none           none
   4        90   carrier word write decode stuck at 0 (carrier memory gate)   caught      reg_reset      capture
   4        96   carrier word write stuck at 0 (carrier memory gate)          caught      reg_reset      capture
   4        106  residual word gate 2 enable compare stuck at 0 (older gate)  caught      reg_reset      capture
   5        0    table lane 0 CJ write data bit 3 inverted                    caught      late_rx        history, ring, capture
   5        15   carrier word gate 2 test enable stuck at 1 (older gate)      caught      reg_reset      capture
   5        19   table lane 3 CJ entry bit 3 inverted                         caught      latency        history, ring, capture
   5        20   table lane 1 SQ write data bit 2 stuck at 0                  caught      late_rx        history
   5        21   square history group 0 entry bit stuck at 1                  caught      latency        history, ring, capture
   5        26   carrier word gate 2 enable stuck at 1 (older gate)           caught      reg_reset      capture
   5        27   carrier word gate 1 enable compare stuck at 1 (older gate)   caught      reg_reset      capture
   5        28   conjugate history group 0 entry bit stuck at 0               caught      latency        history, ring, capture
   5        97   table lane 0 CJ lane compare stuck at 1                      caught      late_rx        history, ring
   5        100  table lane 2 CJ table_write stuck at 1                       caught      status         history, ring, capture
   5        101  carrier memory gate enable stuck at 1                        survived    none           none
   5        107  table lane 1 CJ write condition stuck at 0                   caught      latency        history, ring, capture
   =======  ===  ===========================================================  ==========  =============  ======================

Survivors
---------

Each survivor changes no output in any cycle, and signoff's proof did not
replace it. The proof cuts the SRAM instances out and compares their pins,
so a gate that passes extra edges, or a chip enable held high, shows as a
difference at the macro pins even when the memory ignores the edge.

- 109, 18 and 101 of draws 3, 4 and 5 hold the carrier capture memories'
  gate open, fully or in one term. The chip enable stays as designed, and
  the memory does nothing on an edge with the chip enable low, so only the
  clock pin changes. This is the power-saving case that the proof is meant
  to cover, but the pin compare keeps it apart.
- 11 of draw 2 holds the carrier 1 capture memory's chip enable high. The
  memory is clocked only in write cycles and while an access is pending.
  The extra reads change its read data, but ``read_hold`` takes capture
  data only in the cycle after a carrier 1 read is granted, and that grant
  reads the same word in the design.
- 9 of draw 3 holds the ring memory's enable high, which now opens its
  gate as well as its chip enable in every cycle. The history and the
  capture take the read data only in the cycle after a take
  (``history_shift`` four cycles after the take, ``carrier_valid_input``
  two), and that read and the write that follows it are the design's own.
- 11 of draw 4 inverts the clock of residual word slot 2's gate, an older
  gate. The slot then loads half a cycle early with the same value, because
  ``res_data`` changes only on rising edges.
- 8 of draw 4 (not gating, replaced in the final round) inverts bit 10 of
  the 17-bit difference that sets ``STATUS.CLIP``. A difference is above
  32767 only when bits 16 and 15 are 0 and 1, and below -32768 only when
  they are 1 and 0, so bit 10 never changes the flag.

The README and the specification's *Verification* section already give the
arguments for the chip enables and the residual word gate from the earlier
draws. 109, 18 and 101 are new with the gates.

Gating bench
------------

``tests/txlc_gating_tb.sv`` drives the ports like the locked testbench and
checks them against its own bit-exact model of the specification: squares,
conjugates, history, pruning table, coefficient sets, accumulation, the
pairing queue and the capture records. It compares ``res_valid`` in every
cycle and ``res_data`` whenever a residual is due. While the streams run,
it also reads the table, the staging registers, the identity register and
stored capture words, and checks each value.

.. table:: Runs of the gating bench

   =============  =======  ===============================================================================
   Run            Cycles   Checks
   =============  =======  ===============================================================================
   gated_history  30,000   three pruning tables written in shuffled order, the first two selecting every
                           square and conjugate entry once per sweep and the third with repeated indices,
                           with pauses, dropped early samples and mismatched strobes in the stream. The
                           table and the staging registers read zero after a core reset with no access
                           pending, and a table write requested during the core reset is performed after
                           it. 376 of 380 residuals are paired
   gated_ring     16,500   D = 2, 255, 1 and 3, the last after a core reset, with G and the receive delay
                           set by the specification's rule. 535 of 539 residuals are paired
   gated_capture  165,000  capture with D = 1 while register reads come and go (78 reads of stored words
                           in traffic), then all 3 x 1,024 samples read back while no capture runs, and
                           every 37th sample read again after a later stream
   =============  =======  ===============================================================================

The three runs take 0.4 to 1.6 s of wall time together, most of it in the
capture read-back. The bench was seen to fail on gating faults applied by
hand to copies of the RTL of 52d2146, and to pass on the faults that change
no output:

.. table:: Hand-applied faults

   ===================================================  ========================  =================
   Fault                                                Runs that fail            First failure
   ===================================================  ========================  =================
   conjugate history gate 3 enable ``shift || g == 3``  history, ring, capture    paired residual
   table gates without the reset term                   history                   table after reset
   table gates with the reset term alone                history, ring, capture    table read-back
   table gate of lane 3 with the reset term alone       history, ring, capture    table read-back
   carrier memory gate without ``access_pending``       capture                   record in traffic
   residual memory gate without ``access_pending``      capture                   record in traffic
   residual memory gate without the write term          capture                   record in traffic
   ring gate enable on ``take`` alone                   ring, capture             paired residual
   coefficient memory gate on ``read`` alone            history, ring, capture    paired residual
   ring, carrier memory or coefficient gate open        none
   ring enable or carrier 1 chip enable held high       none
   clip difference bit 10 inverted                      none
   ===================================================  ========================  =================

The first version of the bench wrote the table in address order and
missed mutant 102 of the default draw (lane 3's entry also loads on writes
to other lanes), because lane 3 was written last in each phase. Writing in
a shuffled order catches it.

Coverage
--------

All five runs give 100% of lines (439 of 439) and 99.36% of branches (156
of 157). The one branch not covered is the ``test_mode`` arm of
``txlc_reset_sync``. The locked testbench alone gives the same figures.

The new RTL has seven line and branch points: the block, the loop and the
reset, write and hold arms of each table lane's ``always_ff``, and the
``always_ff`` of each history gate group, square and conjugate. Each bench
covers all seven on its own. For example, the table write arm is reached
459 times by the locked testbench and 193 times by the gating bench. The
gate enables, ``access_pending`` and the gated clocks are continuous
assignments and instances, which line and branch coverage does not count.
A separate toggle-coverage build (``verilator --coverage-toggle``, not a
signoff check) showed every one of them rising and falling in both benches:

.. table:: Rises of the gating nets

   ======================================================  ========  ======
   Net                                                     Locked    Gating
   ======================================================  ========  ======
   ``u_regs.access_pending``                               4,231     4,413
   ``u_ring.ram_enable``                                   13,131    2,256
   ``u_ring.ram_clock``                                    26,260    4,512
   ``u_capture.carrier_ram_enable``                        5,356     4,650
   ``u_capture.residual_ram_enable``                       5,340     4,649
   ``u_capture.car1_ram_clock``, ``car2_ram_clock``        8,684     7,899
   ``u_capture.residual_ram_clock``                        8,656     7,898
   ``u_coef.ram_clock``                                    109,407   25,250
   ``u_history.g_square[k]``, ``g_conjugate[k]`` clocks    13,100    2,256
   ``u_crossbar.g_table[l].table_clock``                   8,736     7,763
   ======================================================  ========  ======

In the gating bench the ring clock rises exactly twice per history shift
(4,512 = 2 x 2,256), once for the read and once for the write.

Not checked
-----------

- No run looks at a gated clock or a chip enable directly. The bench may
  not reach inside the design, and the mutant runs simulate a flattened
  netlist in which the RTL's hierarchical names do not exist. An extra edge
  while the chip enable is low is therefore visible to no test, which is
  why 9, 11 (draw 2), 18, 101 and 109 stay survivors. Release 1.5 adds a
  bench that sees them through probes bound to the cell types, and catches
  all six (*Clock edge bench: gated clocks and chip enables in every
  cycle*).
- The arguments for the survivors are not formal proofs. The gating bench
  and the locked testbench pass with each of them applied.
- Scan mode (``test_mode`` high) is not exercised by the gating bench.


Release 1.4 RTL
---------------

Release 1.4 puts the test enable of every clock gate on ``scan_en``
instead of ``test_mode``. It also holds the capture read select as twelve
one-hot flip-flops, one per memory and 32-bit slice (``car1_take_held``,
``car2_take_held`` and ``residual_take_held`` in ``txlc_capture``), in
place of the registered memory and slot codes and their multiplexer. The
five draws of release 1.3 ran again on the RTL of commit 8afa9b5, outside
CI, with ``-j 4`` and each in its own output folder::

    signoff run signoff/txlc.toml --only mutants,coverage --out build/mutants-s8/default -j 4 -v
    signoff run signoff/txlc.toml --only mutants,coverage --out build/mutants-s8/seedN --seed N -j 4 -v

N runs from 2 to 5. The locked testbench and the gating bench both take
part, the gating bench through its ``[[extra_bench]]`` entry, which is
unchanged. The mutant check needs every run of both benches to pass with
no mutant on, and they did in all five runs. Both benches and the
``[[inserted]]`` entry hold ``scan_en`` at 0, so in these runs every gate
passes only the edges of its functional enable.

Results
~~~~~~~

Every run passed coverage and mutants. Sign-off printed these items (the
path to ``mutants.csv`` is left out):

.. code-block:: text

   default  pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   2        pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   3        pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   4        pass all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   5        pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Each run also notes that the locked testbench alone gives the same
percentages, so the gating bench adds no caught mutant here either.

.. table:: Caught mutants (all 30 / control 20), release 1.3 against release 1.4

   =======  ============  ============  =================  =========  =========
   Draw     1.3, 52d2146  1.4, 8afa9b5  Proved equivalent  Set aside  Survivors
   =======  ============  ============  =================  =========  =========
   default  30 / 20       30 / 20       none               none       none
   2        29 / 20       29 / 20       5, 97              none       11
   3        29 / 19       30 / 19       90                 9          109
   4        28 / 20       28 / 20       8, 26, 31, 99      none       11, 18
   5        30 / 19       30 / 19       none               none       101
   =======  ============  ============  =================  =========  =========

The equivalents and the survivors carry the same numbers as in release
1.3's final round, and each one that the tables above describe is the same
mutant. The one change of verdict is mutant 9 of
draw 3, the ring memory's enable held high. Sign-off now sets it aside and
draws a replacement, which is caught::

    note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Mutant 8 of draw 4 (bit 10 of the clip subtraction) was proved equivalent
again within the time-out.

Two drawn mutants fall in the changed lines, and both are caught. Mutant 7
of the default draw holds ``read_memory[1]`` at 0 in the residual select
(first caught by ``capture_align``). Mutant 15 of draw 5 holds the test
enable of carrier word gate 2 at 1, so that the slot loads in every cycle
(first caught by ``reg_reset``). The gating bench's ``gated_capture`` run
fails on both.

The gating bench's three runs were repeated on sign-off's mutant build of
each draw (``mutants/bench1``, with ``+signoff_mutant=N``) for the 55 drawn
mutants in gate enables, gated clocks, chip enables, ``access_pending``,
the history line, the pruning table and the capture select. 47 of them make
at least one gating run fail. The other eight are the five survivors, the
equivalents 97 of draw 2 and 26 of draw 4, and mutant 9 of draw 3, which
was set aside.

Capture select
~~~~~~~~~~~~~~

Only one drawn mutant lies in the logic of the new select, so each of its
twelve flip-flops was also forced to 0 and to 1 at the select in a scratch
copy of the RTL, and all fifteen runs of both benches were repeated on each
of the 24 copies. Every copy fails the locked testbench's ``capture`` run
and the gating bench's ``gated_capture`` run, and all 24 pass every other
gating run:

.. table:: Select flip-flops forced, runs that fail

   =====================================  ====================================  ==========
   Fault                                  Locked testbench                      Gating
   =====================================  ====================================  ==========
   ``car1_take_held[s]`` at 0 or 1        capture, reg_reset, capture_align     capture
   ``car2_take_held[s]`` at 1             capture, capture_align                capture
   ``car2_take_held[0]`` at 0             capture, capture_align                capture
   ``car2_take_held[1..3]`` at 0          capture                               capture
   ``residual_take_held[s]`` at 0 or 1    capture, reg_reset, capture_align     capture
   =====================================  ====================================  ==========

A typical first failure is ``carrier 2 record in traffic: read of 0x1448
gave 0x00000000, expected 0x50d4ef3b`` (``car2_take_held[0]`` at 0).

Survivors
~~~~~~~~~

No test was added, because no survivor changes any port in any cycle. The
reasons are those of release 1.3 and still hold with the new select.

- 109, 18 and 101 of draws 3, 4 and 5 hold the carrier capture memories'
  gate open, through ``access_pending`` or ``carrier_write`` at 1 or the
  whole enable at 1. The chip enables are unchanged, and the memory does
  nothing on an edge with its chip enable low.
- 11 of draw 2 holds the carrier 1 memory's chip enable high. The extra
  reads change its read data in cycles that no output uses.
  ``read_hold`` takes capture data for the last time in the cycle after
  the grant, from the granted read, and ``car1_take_held``, which is
  loaded from the address hold in every cycle, then selects that memory
  and slot exactly as in the design. A read of another memory has
  ``car1_take_held`` at 0, so carrier 1's read data does not reach
  ``read_data`` at all.
- 11 of draw 4 inverts the clock of residual word slot 2's gate. The slot
  then loads half a cycle early with the same value, because the residual
  register changes only on rising edges.

Each survivor was also applied to a renamed copy of the RTL and simulated
beside the unchanged RTL in all fifteen runs of both benches, with every
output port compared at every edge of either clock (1,183,146 comparisons
per survivor). No output differed. The three gate-open survivors make one
copy, since they give the same enable. The same comparison found
``reg_rdata`` differing in ``capture``, ``reg_reset``, ``capture_align``
and ``gated_capture`` when the carrier memories' gate was left without
``access_pending``, which shows that it can fail.

Coverage
~~~~~~~~

All five runs give 100% of lines (436 of 436) and 99.351% of branches (153
of 154). The branch not covered is still the ``test_mode`` arm of
``txlc_reset_sync`` (``rtl/txlc_reset_sync.sv:25``), and the locked
testbench alone gives the same figures. Release 1.3 counted 439 lines and
157 branches. The difference is the select's ``case`` statement, three
lines and three items, which became continuous assignments. These are not
counted, but the forced faults above show that both benches need every
select flip-flop at 0 and at 1.

Not checked
~~~~~~~~~~~

- Lock, design, bench as a check, gatesim and the flow were not run.
- Scan shift and scan capture are not exercised by either bench, because
  both hold ``scan_en`` and ``test_mode`` at 0.
- The reasons for the survivors are not formal proofs. They rest on the
  arguments above and on the side-by-side simulation, which uses the
  benches' own traffic.
