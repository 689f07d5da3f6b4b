flat-3: flat timing after the lanes' room count was made local
==============================================================

``make flat-timing`` at 64c6c57, on the top rebuilt from that commit
(``top-route-3``) and the tile of eb59f7d, which did not change.

Cause
-----

In ``flat-2`` the binding path ran from ``nfa0_flow[0]`` to
``u_ingress3.accept_tag_q[5]``, -2.9 ps at SS in func mode. Lane 0's tag pins
stand beside tile 0 and lane 3's accept register beside tile 3, about 300 um
apart. The dispatcher let a lane start a switch while the pending-update
buffer's count plus the number of lower lanes that wanted a switch in the
same cycle stayed under eight. Whether lane 0 wanted one depends on its port
tag against its resident tag, so lane 3's start, and the enable of its accept
register, waited on lane 0's raw tag inside one cycle, behind the 300 ps
input budget.

Fix
---

Each lane now keeps room for every lane below it, whether that lane starts a
switch or not: lane L starts while the count plus L is under eight. A lane's
start then depends on its own tag and on registers only. In the reference
model the workload's rate stays at 3,764.7 bytes a kcycle, and only the
switch case, which is built to fill the buffer, changes its timing (167
lane-cycles held by the buffer, 185 before). The arbiter's lookup grant still
looks at every lane's start, but it ends in the dispatcher's registers and the
directory macros, which sit in the middle of the die.

Result
------

::

   flat-timing: SS func, lane port to port max   -46.8 ps as timed,    11.6 ps from the mean arrival, nfa1_flow[11] to nfa1_in_ready
   flat-timing: SS func, worst setup              4.0 ps, u_dispatcher.stage_b_lane_q[0]$_DFF_P_ to u_dispatcher.u_slots.free_q[89]$_SDFFE_PP1P_
   flat-timing: SS func PASS, setup WNS 4.0 ps TNS 0.0 ps, hold WNS 22.9 ps TNS 0.0 ps
   flat-timing: SS shift PASS, setup WNS 69.6 ps TNS 0.0 ps, hold WNS 22.9 ps TNS 0.0 ps
   flat-timing: FF func PASS, setup WNS 80.6 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
   flat-timing: FF shift PASS, setup WNS 234.5 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
   flat-timing: PASS at every corner and mode

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS func
     - ``flat-2`` (eb59f7d)
     - ``flat-3`` (64c6c57)
   * - Worst setup
     - -2.9 ps, ``nfa0_flow[0]`` to ``u_ingress3.accept_tag_q[5]``
     - +4.0 ps, inside the dispatcher
   * - Lane ready paths, from the mean arrival
     - +15.5 ps
     - +11.6 ps
   * - Worst hold
     - +25.3 ps
     - +22.9 ps

The worst path is now inside the dispatcher, from the deciding stage's lane
to the free-slot map, with both ends in the middle of the die. The lane ready
paths moved with the new placement and keep 11.6 ps from the mean arrival.
