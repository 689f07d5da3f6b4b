flat-2: flat timing with the lanes' port-to-port paths counted from the mean
============================================================================

``make flat-timing`` at 3410a53 on the layout of eb59f7d (the one that
``signoff-2`` rebuilt and signed off). Until then the flat timer read the
lanes' ready paths at -42.0 ps at SS in func mode, while sign-off read
+16.2 ps, and no other path showed behind them.

Both ends of a lane path from port to port hang on one reference register,
the one nearest the mean clock arrival, which in the flat netlist lies in
``u_tile3``. The flat timer took that register's clock late at the input and
early at the output, 57.5 ps apart on a clock path that both ends share::

   419.8  419.8   clock network delay (propagated)
   300.0  719.8 ^ input external delay
   362.3 1162.3   clock network delay (propagated)
   -42.0   slack (VIOLATED)

Sign-off counts a port budget from the mean arrival. The script now times
these paths on their own, gives the difference back to them, and judges the
rest without them::

   flat-timing: SS func, lane port to port max   -42.0 ps as timed,    15.5 ps from the mean arrival, nfa0_flow[0] to nfa0_in_ready
   flat-timing: SS func, lane port to port min    18.9 ps as timed,    76.4 ps from the mean arrival, nfa3_flow[14] to nfa3_in_ready
   flat-timing: SS func FAIL, negative setup slack, setup WNS -2.9 ps TNS -37.4 ps, hold WNS 25.3 ps TNS 0.0 ps
   flat-timing: SS shift PASS, setup WNS 102.8 ps TNS 0.0 ps, hold WNS 25.3 ps TNS 0.0 ps
   flat-timing: FF func PASS, setup WNS 78.6 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   flat-timing: FF shift PASS, setup WNS 258.9 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps

The path that now binds runs from ``nfa0_flow[0]`` to
``u_ingress3.accept_tag_q[5]``, a port-to-register path that keeps its
reference register's late clock, as sign-off's timer does too. Sign-off reads
+8.3 ps on it. The flat timer takes the reference 1 ps later, the capturing
register's clock 6 ps earlier (361.1 against 367.0 ps) and the data path
about 4 ps slower. The top's repair keeps 10 ps of setup margin, which this
difference takes up. The miss stays in ``signoff/pending``. The self-test
still refuses the clock cut to 400 ps and the tile without its SPEF.

A rebuild of the top with 20 ps of setup margin in place of 10 after the
tree and on the routed wires read worse in flat timing, -13.6 ps at SS func
from ``nfa0_flow[6]`` to ``u_ingress2.accept_tag_q[7]`` (+11.2 ps on the
ready paths counted from the mean), so it was dropped and the signed-off
layout of eb59f7d kept. Its configuration was never committed.
