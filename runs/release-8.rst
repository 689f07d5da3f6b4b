release-8: release run of 2.0, passed
=====================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 94b13ab
beside the locked limits, started on 2026-12-28 at 09:30 UTC, ended with
rc=0 after 132 minutes. It rebuilt every level of every revision, and all
sixteen final DEF and GDS files equal those of the working tree's run
``fix-2`` byte for byte (B0's are those of ``fix-1``). All 78 entries of
its summary passed: the eight sign-offs and every project check of every
revision (15, 17, 17 and 21).

Sign-off under the release bars, as the run printed it::

   SIGNOFF PASS rxe_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rxe_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

ECO reports printed by the run::

   eco-report: PASS, 196 added (limit 300), 0 moved (limit 405), no macro moved     rxe_tile eco1
   eco-report: PASS, 26 added (limit 40), 0 moved (limit 0), no macro moved         rxe_top eco1
   eco-report: PASS, 116 added (limit 300), 0 moved (limit 408), no macro moved     rxe_tile eco2
   eco-report: PASS, 0 added (limit 0), 0 moved (limit 0), no macro moved           rxe_top eco2

Checksums of the final layouts, as the run printed them::

   5f9d06ac7831e5bb32721bf4fbcc0c7c18dec857c1bd6e66068372b78cd0cf74  build/rxe_tile/6_final.def
   79b80b94fcc40ba720e0a5bede7061daaa3466d61635d4715111242a21f8741d  build/rxe_tile/6_final.gds
   44b2ae3b75de54386d38675b207a095f87dca19533b4602583f4235e3aa09710  build/rxe_top/6_final.def
   db26870db7f8a58a24760d9790a2082dcc446edef63172e61ffc672143daf40e  build/rxe_top/6_final.gds
   a3e1595a926d6334b99c03b1ce1cfee9d5eca9df3164b6292242ee470cac7fcc  build/eco1/rxe_tile/6_final.def
   e2ad0ace9cb184f266b2e926e21d120161397d8cb006952e8cc14b07beb44515  build/eco1/rxe_tile/6_final.gds
   f0d71655a049f96ffd94413b40e054c44ba0dec7abaf83c8bba4bc2b98ca3d99  build/eco1/rxe_top/6_final.def
   890fe6bf04a845e708393526950d69cc9a9d0e4b924ca8950e4cf0e15cd292f4  build/eco1/rxe_top/6_final.gds
   3c401d44cec4f47c1bd93fbe367d9bca655ae82e9886ed405fc6116ab54b1e84  build/eco2/rxe_tile/6_final.def
   7f13f56697905525aad0b3a8e9c6f83c15474581083b8a0330fb528d15aeb3bc  build/eco2/rxe_tile/6_final.gds
   aae8f0b9a1aa11b60f35f96d4c09ea510ecdf21d40fa4627fab2dd1fc0575558  build/eco2/rxe_top/6_final.def
   b18862aac68c2e7a93c0dbf474e1572b60c39b2e883a1544821ec1cd6758c504  build/eco2/rxe_top/6_final.gds
   a5a7f53558842089d448dd5177f183a7267bfbf479f437c8690363809f939168  build/b0/rxe_tile/6_final.def
   c9495091a98174b086d9febb9990aed0163ba378312cd4dc70284936cf13383a  build/b0/rxe_tile/6_final.gds
   5c650456fc47cb32ff86db4938f1f5034493d88854d1e6b77b3272097c9152b2  build/b0/rxe_top/6_final.def
   5c2bd4acd17222c752a9f11df8f79c25ac309f8634e03d6e169a15021e68954f  build/b0/rxe_top/6_final.gds

The clone's build folder, with the run's reports and the project checks'
logs, was not kept, so this record holds only what the run printed. The
figures of these layouts are those of ``release-9``, the release run of
4d71635 (the same flow, RTL and constraints, with the room-bound search
and documents added), whose reports were kept.
