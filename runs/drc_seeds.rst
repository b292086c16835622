DRC beyond the sampled windows
==============================

Run ``drc_seeds``. The sign-off's ``drc`` cuts the die into 24 x 17 windows
of 9.70 x 9.78 um and runs the flow's KLayout deck on a fifth of them, 82 of
408, drawn at random. The release pass judged one draw, so four fifths of the
layout had never been through the deck. Further draws come from ``--seed``.

``signoff run signoff/glenboro_tex.toml --only drc --seed N`` ran for seeds 1
to 13 on the routed layout of run ``release_1_0``, each with its own
``--out`` and 2 or 3 threads, beside other work (15 to 23 minutes each). The
GDS of run ``release_1_1`` is equal to it object for object (``strmcmp``
found no difference), so every draw holds for release 1.1 too.
``scripts/drc_windows.py`` reads which window each run judged from the clip
that the run left for it (``drc/window*.gds``: the metal and via shapes lie
within one tile and its halo of under a micron, and within no other) and
fails on a clip that fits no single tile or a window whose deck did not
finish. It was seen to fail on a copy of a window whose log lacked the
deck's last line.

Results
-------

============== ========= ========== ============ ==================
draw           windows   new        violations   stock markers
============== ========= ========== ============ ==================
release 1.0    82        82         0            49,856 (17 rules)
seed 1         82        65         0            49,729
seed 2         82        49         0            50,104
seed 3         82        33         0            50,280
seed 4         82        19         0            52,701
seed 5         82        17         0            52,756
seed 6         82        13         0            50,190
seed 7         82        16         0            51,434
seed 8         82        12         0            52,624
seed 9         82        5          0            52,240
seed 10        82        3          0            52,320
seed 11        82        4          0            50,537
seed 12        82        2          0            49,550
seed 13        82        1          0            52,681
============== ========= ========== ============ ==================

Together the fourteen draws judged 321 of the 408 windows (78.7% of the die),
and 317 of the 356 windows that lie less than half under a macro (89.0%).
No run found a marker in a rule that the sign-off judges, so there was
nothing to fix in the flow. The markers that it does not judge lie in the
17 rules that stock blocks break too (the ``V*.M*.AUX.2`` via rules carry 80%
of them, then ``M1.S.2``, ``LIG.S.4-5``, ``M4.S.5`` and ``V1.S.4``), about
600 a window in every draw.

The draws favour the core. The number of draws that judged each window,
north up, from ``scripts/drc_windows.py`` with ``--map`` (``.`` for none,
``+`` for ten or more)::

   .3132.11...1.1..1123412.
   2435224..243145333131474
   446424332755144553436542
   157733555633652477423463
   ..4727636536452484725421
   153244344443326257133714
   3445452456454443421.6831
   ..44452223766835254.232.
   ..444453766759443341.2..
   ..2668455326634312332...
   ..4454326712246563245...
   ...213333322.3532255111.
   ..2142353432.221436412..
   ..1.3134432..13343634...
   ....141442236642...2....
   ..2....2344645732.2..2..
   .....2..32191222..1.....

Most windows never judged lie over the luma banks on the west and east
edges and along the south edge, where the chroma banks stand. The last five
draws added 5, 3, 4, 2 and 1 new windows, so the sampling seldom or never
reaches the rest, and further seeds would not judge the whole die.

Not covered
-----------

87 windows, 39 of them mostly outside the macros, have not been through
the deck. The deck does not judge the 17 stock rules, and the macros are
black boxes taken as their LEF pins.

Release 1.2's layout
--------------------

Run ``drc_seeds_1_2``. The layout of run ``release_1_2`` is new, so the
draws above do not hold for it. ``signoff run signoff/glenboro_tex.toml
--only drc --seed N -j 2`` ran for seeds 1 to 8 on it, each with its own
``--out``, two at a time beside the release pass ``release_1_2_clone``
(31 to 33 minutes each). Seeds 3 and 4 were first started beside that run's
detailed routing and stopped when the machine's free memory fell to 1 GB;
they ran again after routing. ``scripts/drc_windows.py`` over the sign-off's
own draw and the eight seeds:

============== ========= ========== ============ ==================
draw           windows   new        violations   stock markers
============== ========= ========== ============ ==================
release_1_2    82        82         0            50,507
seed 1         82        67         0            50,072
seed 2         82        47         0            49,787
seed 3         82        30         0            49,822
seed 4         82        19         0            51,985
seed 5         82        22         0            51,559
seed 6         82        14         0            49,777
seed 7         82        14         0            51,837
seed 8         82        11         0            50,195
============== ========= ========== ============ ==================

Together the nine draws judged 306 of the 408 windows (75.0% of the die),
and 303 of the 356 windows that lie less than half under a macro (85.1%).
No draw found a marker in a rule that the sign-off judges. Each draw left
49,777 to 51,985 markers in 16 to 19 stock rules. The number of draws that
judged each window, north up (``--map``)::

   ..1232112..1.....1.2111.
   21331221112231.221111442
   333322223643133432333322
   114322243412332454322331
   .132143233.3141232522112
   1532244434333242541125.3
   212323443424233242124532
   .1422222.33452232421331.
   ...22442534532211231.1..
   ..17442342154133...12...
   ..2233324312233132132...
   ..1111153322.231.142.11.
   ....31252332.2212152.2..
   ..2.1.12323...222241....
   ....12131.234421..12....
   ..1.....213434312.1..1..
   .....1..21.411....1.....

Seeds 9 to 13 were not run on this layout; on release 1.1's they added 15
windows between them. 102 windows of release 1.2's layout, 53 of them
mostly outside the macros, have not been through the deck.
