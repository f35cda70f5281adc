Global-route electrical check
=============================

Run R17 missed the slew limit on the 112-load residual select of the
capture read (``runs/select_net.rst``). The flow's repairs had seen that
net at 223 ps on the global route's parasitics at both corners, well under
the 320 ps limit, and the routed wire gave 320.6 ps at SS and 341.5 ps at
FF. The driver's output slew changed little between the two estimates, so
the whole difference lies in what the wire adds past the driver: 111 ps
on the global route against 209 ps routed at SS, and 173 ps against 292 ps
at FF (both counted from the global route's driver slew).

``flow/grt_electrical.tcl`` now runs in the global route stage, in a
session of its own for each corner, on the database that the stage writes.
For every pin it scales the part of the slew that the wire adds past the
driver by the ratio that turns the R17 net's worst load into its routed
slew, 1.89 at SS and 1.69 at FF, and flags the pin when the result passes
its Liberty limit. It holds each driver's load to its Liberty limit without
a margin, because the routed wire of that net came out lighter than the
estimate (16.2 fF against 19.5 fF). Any flagged pin stops the flow before
detailed routing. The check fails when it cannot read a row of
``report_check_types``, and when the last row that it read could still be
flagged, so that no pin is left unread.

Run on R17's global route, the check fails at both corners
(``r17_grt_electrical.txt``):

.. list-table:: The check on R17's ``5_1_grt.odb``
   :header-rows: 1

   * - Corner
     - Flagged pins
     - On the residual select
     - Sign-off's routed misses
   * - SS
     - 35
     - 8
     - 7, all on the residual select
   * - FF
     - 71
     - 32
     - 34, all on the residual select

The other flagged pins lie on the load of ``u_regs.read_hold`` and on two
buffered nets of ``u_crossbar.square_select[15]``, which passed once
routed in R17. The check is therefore conservative on nets whose wire adds
less past the driver than the select's did, and a flagged pin must be
repaired before routing even where it might have passed.

The first global route of the new RTL (development run T21) stopped on 24
pins at SS and 16 at FF. Most sat on 2-pin nets of 84 to 119 um behind
``BUFx2`` to ``BUFx5`` buffers, whose wires added up to 96 ps at SS, and one
driver (``u_crossbar.square_select[7]``'s load) stood at 302 ps. Placement's
repair (``flow/place_repair.tcl``) now splits wires over 60 um with a 10%
slew margin before timing repair. In T21 this inserted 644 buffers in 528
nets, and the second global route passed the check at both corners with
no overflow (12.08% of the resources).

Not checked: the ratio comes from one net. Nets that the check passes can
still miss the limit once routed if their wire grows more than that net's
did, which sign-off's ``electrical`` check then reports.
