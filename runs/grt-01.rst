grt-01: corridor congestion of the placed partition
====================================================

The placed partition of ``place-01`` was routed globally (``make corridors-quad``), without
a clock tree, on Metal2 to Metal5 with the flow's layer adjustment of 0.3. The script then
counts, for each SRAM strip, the nets whose Metal2 or Metal4 routes cross the strip's middle
inside a side corridor. This is the corridor check of the design review (finding R7).

=========  ======  ===========  ========  ===============
Strip      Side    Width (um)   Routes    Metal2 + Metal4
                                          tracks
=========  ======  ===========  ========  ===============
S0         west    29.8         68        124
S0         east    29.6         66        122
S1         west    29.8         77        124
S1         east    29.6         68        122
S2         west    29.8         77        124
S2         east    29.6         68        122
S3         west    29.8         63        124
S3         east    29.6         31        122
=========  ======  ===========  ========  ===============

The busiest corridor is the west one beside S1 and S2, with 77 routes on 124 tracks (62%).
Both corridors together carry 145 routes past S1 and S2, close to the plan's estimate of
about 140. The router reported::

  342 gcell edges exceed the adjusted capacity by 367 tracks; all have free tracks.
  Tightest area (14.4, 604.8) (43.2, 633.6) um: 93% of what detailed routing can fill;
  0.0% of the die is above 100%.

The tightest gcells are in the west corridor where S1 and S2 meet. No gcell is over its full
capacity. With the
sweep netlist at ``OPEN_FRAMES`` = 12 the busiest corridor carried 74 routes and the
tightest area was 91%.

Not checked
-----------

The clock tree, its repair buffers and detailed routing are still to come and will add to
these figures. The 29 um corridors were not narrowed to compare against the 24 um minimum.
