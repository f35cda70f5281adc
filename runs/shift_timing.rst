Shift-mode timing of the gated chains
=====================================

Release 1.3's view check failed 8 of 172 items: the shift mode's setup
and hold at ``scan_in[6]``, ``scan_in[7]`` and ``scan_out[7]`` at SS and
FF. In run R17 chains 6 and 7 start, and chain 7 ends, on flip-flops of
the history line behind the gate ``u_history.g_square[3].u_line_gate``.

Sign-off timed those paths. Its shift timing of R17 (the slack rows of
``build/signoff/txlc/timing/shift/SS`` and ``FF``, excerpt in
``shift_ports.txt``) has every one of them:

.. list-table:: Sign-off's shift timing of the three ports, run R17
   :header-rows: 1

   * - Port
     - Flip-flop
     - Setup SS / FF (ns)
     - Hold SS / FF (ns)
   * - ``scan_in[6]``
     - ``u_history.square_history[573]``, first of chain 6
     - 5.757 / 5.865
     - 0.077 / 0.022
   * - ``scan_in[7]``
     - ``u_history.square_history[510]``, first of chain 7
     - 5.758 / 5.865
     - 0.077 / 0.023
   * - ``scan_out[7]``
     - ``u_history.square_history[555]``, last of chain 7
     - 5.692 / 5.838
     - 0.229 / 0.108

The shift SDC was therefore right for sign-off, and the fault lay in the
OpenSTA sessions that read the kit's Liberty as it stands, which the view
check's flat timing and a top using the stand-alone shift SDC both do.
Sign-off reads its own copy of the sequential libraries, in which the
ICG's clock arc carries no ``when`` condition. With ``SE`` held at 1 by
case analysis, a stock session passes no clock edge through an
``ICGx1``, so every flip-flop behind a gate loses its clock and the scan
ports of chains that start or end there stay untimed. The views script
had left ``test_mode`` free for the models after R17, which is why the
models timed the ports and the flat check did not.

Release 1.4 moves every gate's test enable to ``scan_en``, so the same
fault would have followed ``scan_en``. The shift SDC, the hand-off shift
SDC and the shift models now hold ``scan_en`` at 1 at the ``SE`` pins of
the 4,834 scan flip-flops and leave the port free, and ``test_mode`` at 1
at its port. The port's 4 ns budget is then timed to the ``SE`` pin of each
gate, and sign-off's shift timing of T21 has setup and hold at all 27 of
them (worst setup 4.969 ns at SS, ``u_ring.u_ram_gate``). The flow's
functional mode takes the pin cases off again (``flow/timing_modes.tcl``).

In development run T21 chain 7 ends on ``u_history.square_history[476]``
behind a history gate. A stock OpenSTA session at SS on T21's routed
block times all 16 scan ports under the hand-off shift SDC, and loses
``scan_out[7]`` once ``scan_en`` is held at the port as release 1.3's SDC
did (``shift_ports.txt``). ``make view-set`` on T21's final database
passed 172 of 172 view checks, with the LEF and pin order equal to
release 1.2's. The release run's figures are in the README.

Not checked: the shift mode's SRAM paths under the typical-only macro
views, and scan capture, which is not a timed mode.
