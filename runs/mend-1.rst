mend-1: the tests of the two mends, before and after
====================================================

Each new test was run on the RTL before its mend (9b99ba5's) and after it,
in the simulator and in Verilator 5.046, in the working tree.

Room wait
---------

The room test (``+test=reset +room``, or ``+test=room`` alone) runs lanes 0
to 2 with packets of new flows back to back and offers lane 3 a new flow
300 cycles later, then seven more. Before the turn::

   lane 3 offered flow dff0 in cycle 19572 and its switch had not started 2000 cycles later

With two-byte packets the first three offers were served (after 0, 3 and 4
cycles) and the fourth starved the same way. The reference model without
the turn failed its own copy of the case (lane 3's byte at edge 3209 of
3,000 and more). After the turn, for seeds 1 to 9:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Packets on lanes 0 to 2
     - Waits of lane 3's eight offers (cycles)
     - Longest
   * - one byte
     - 8 5 6 9 6 9 6 7
     - 9
   * - two bytes
     - 0 3 4 7 10 7 10 7
     - 10

The model, with the turn, serves lane 3 of the one-byte case 10 cycles after
its offer (byte at edge 315), and its search of every reachable state of
the room rule and the turn gives a longest wait of 10 cycles, 11 with a
directory read in flight. The bench's limit is 11. With the bench's monitor
following the turn, the RTL before the turn also fails ``+test=regmap``
and ``+test=switch``.

Reset skew
----------

``make reset-skew`` sweeps ``presetn`` and ``rst_n`` over every edge of a
class word write to tile 3, with the held fields and their request or
pending bit taking the reset one edge apart, in 876 points. Before the
fields lost their reset::

   reset-skew: FAIL, 71 failures in 876 points

Case A gave every effect the request names (a flush, a ``DROP_COUNT``
clear, a descriptor pop, an ``ID`` read, a write of tile 0's class table),
and case B rewrote class words other than the one written. The patched
trees of ``eco1``, ``eco2`` and B0 failed the same way. After the mend::

   reset-skew: PASS, 876 points, every access performed once or not at all, no other word written
   selftest: PASS, the check refused the copies in cases A and B

The whole bench on the final RTL passed in ``make test`` (16 of 16 items,
with coverage and mutants) before ``release-7``.
