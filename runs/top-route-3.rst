top-route-3: the top rebuilt on the RTL changed after the freeze
================================================================

The top at 64c6c57 was rebuilt from synthesis to GDS, on the routed tile of
eb59f7d, whose RTL did not change. Three changes of the top's RTL called for
it: each lane keeps room in the pending-update buffer for the lanes below it
(the flat timing report of ``flat-2``), the APB side reads ``rst_n`` through a
plain two-flop synchronizer (the second review of the plan, case 2), and
``CONTROL`` starts a context flush (case 3). The flow's settings did not
change. The whole run took 5 min 50 s at 6 threads.

The flow's own timer reads the routed top more pessimistically than sign-off,
as in earlier runs::

   7_1_groute   worst slack max -48.10   tns max -163.34   worst slack min 2.75
   7_2_route    worst slack max -41.55   tns max -121.50   worst slack min 5.19

``signoff run signoff/rxe_top.toml --only slack,electrical,crossings,structure``
on the result::

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.8 setup_slack_ns=0.012464 hold_slack_ns=0.005639

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, routed
     - eb59f7d (``signoff-2``)
     - 64c6c57
   * - Setup WNS at SS
     - +8.3 ps
     - +12.5 ps
   * - Hold WNS at FF
     - +4.9 ps
     - +5.6 ps

The crossing of ``rst_n`` into the ``pclk`` side is now judged as a
synchronizer, and passes. The rest of sign-off on this layout is in the
closing run.

Rebuilt at 5d1fbb8
------------------

The reset sweep then found that the core cleared its read data with the
reset while an acknowledge was still crossing to ``pclk``, and 5d1fbb8 keeps
them. The top rebuilt from that commit (5 min 55 s) read, in the same
partial sign-off, setup +7.3 ps at SS and hold +3.9 ps at FF, and
``make flat-timing`` passed at every corner and mode (SS func +6.1 ps, from
``nfa3_flow[15]`` to the directory's way 0, FF hold +4.4 ps; the lane ready
paths +32.6 ps counted from the mean arrival). The closing run rebuilt it
again from a clean checkout.
