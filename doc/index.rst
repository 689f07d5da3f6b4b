sokcho-rxe
==========

sokcho-rxe is the bounded-repetition counter array that sits behind the NFA
match engine of a network intrusion-prevention processor. It counts the
repetitions x{n,m} of the rule set for four lanes of payload at 1.25 GHz, in
the ASAP7 PDK.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   design_review
   eco_report
