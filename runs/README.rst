Runs
====

Each run that decided something has a record in this folder. Timing is at the slow corner
(1.08 V, 125 C). Synthesis times with ideal clocks and wires by fan-out, and does not time
hold. Area is the standard-cell area, without SRAMs and hardened partitions.

=====================  =========  ==============  ========  ========  =========  ========  ==========  ============
Run                    Level      Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC         Area (um2)
=====================  =========  ==============  ========  ========  =========  ========  ==========  ============
``synth-01``           l0c_quad   synthesis       -0.176    -0.176    not timed  n/a       n/a         212,031
``synth-01``           l0c_top    synthesis       -1.585    -49.729   not timed  n/a       n/a         192,530
``place-01``           l0c_quad   placement       -0.115    -1.671    -0.560     n/a       n/a         270,288
``place-02``           l0c_top    placement       -0.094    -0.147    -0.454     n/a       n/a         242,596
``grt-01``             l0c_quad   global route    n/a       n/a       n/a        0         n/a         270,288
``route-01``           l0c_quad   GDS, F = 8      +0.965    0         +0.187     0         0           279,276
``route-01``           l0c_quad   GDS, F = 12     +0.478    0         +0.250     0         0           312,518
``route-02``           l0c_top    GDS, F = 12     +0.046    0         +0.282     0         0           292,772
``signoff-01``         l0c_quad   sign-off        +1.047    0         +0.272     n/a       0           312,520
``checks-01``          both       flat timing     +0.167    0         +0.073     n/a       n/a         n/a
``route-03``           l0c_quad   GDS, F = 12     +0.955    0         +0.321     0         0           310,059
``route-03``           l0c_top    GDS, F = 12     +0.375    0         +0.260     0         0           290,389
``signoff-03``         l0c_quad   sign-off PASS   +0.784    0         +0.093     n/a       0           310,059
``signoff-04``         l0c_top    sign-off PASS   +0.373    0         +0.063     n/a       0           290,389
``checks-02``          both       flat timing     +0.277    0         +0.063     n/a       n/a         n/a
``signoff-05``         both       make signoff    +0.373    0         +0.063     n/a       0           n/a
``size-01``            both       cells by kind   n/a       n/a       n/a        n/a       n/a         n/a
``clock-01``           l0c_quad   GDS, F = 12     +1.238    0         +0.150     0         0           313,104
``clock-01``           l0c_top    GDS, F = 12     +0.500    0         +0.302     0         0           288,629
``clock-01``           both       flat timing     +0.488    0         +0.062     n/a       n/a         n/a
``edge-01``            l0c_top    GDS, F = 12     +0.122    0         +0.250     0         0           287,751
``edge-01``            l0c_top    timing, layout  +0.137    0         +0.067     n/a       n/a         287,751
``edge-02``            l0c_quad   timing, layout  +0.784    0         +0.093     n/a       n/a         310,059
``edge-02``            both       flat timing     +0.070    0         +0.067     n/a       n/a         n/a
``edge-03``            both       floorplan       n/a       n/a       n/a        n/a       n/a         n/a
``bench-01``           both       bench, mutants  n/a       n/a       n/a        n/a       n/a         n/a
``eco-01``             l0c_quad   ECO sign-off    +0.470    0         +0.067     n/a       0           319,924
``eco-02``             l0c_quad   ECO sign-off    +0.550    0         +0.066     n/a       0           319,572
``eco-03``             l0c_quad   ECO sign-off    +0.586    0         +0.093     n/a       0           319,587
``route-04``           l0c_top    GDS, timing     -0.066    -0.143    not read   0         0           278,681
``route-04``           l0c_top    GDS, timing     +0.598    0         +0.062     0         0           285,942
``route-04``           l0c_quad   GDS, F = 12     +1.238    0         +0.066     0         0           313,104
``etop-01``            l0c_top    ECO, stand-in   +0.378    0         +0.075     n/a       0           290,389
``etop-01``            both       make signoff    +0.373    0         +0.063     n/a       0           n/a
``etop-02``            l0c_top    ECO sign-off    +0.146    0         +0.063     n/a       0           290,389
``etop-02``            both       ECO flat        -0.086    -0.116    +0.063     n/a       n/a         n/a
``signoff-06``         l0c_quad   sign-off PASS   +1.293    0         +0.062     n/a       0           313,104
``signoff-06``         l0c_top    sign-off PASS   +0.598    0         +0.062     n/a       0           285,942
``eco-04``             l0c_quad   ECO sign-off    +0.837    0         +0.051     n/a       0           323,754
``eco-04``             l0c_top    ECO sign-off    +0.208    0         +0.062     n/a       0           285,942
``checks-03``          both       flat, frozen    +0.598    0         +0.062     n/a       n/a         n/a
``checks-03``          both       flat, ECO       +0.319    0         +0.062     n/a       n/a         n/a
``signoff-07``         l0c_quad   sign-off PASS   +1.293    0         +0.062     n/a       0           313,104
``signoff-07``         l0c_top    sign-off PASS   +0.598    0         +0.062     n/a       0           285,942
``signoff-07``         l0c_quad   ECO PASS        +0.837    0         +0.051     n/a       0           323,754
``drcx-01``            l0c_top    extra DRC       n/a       n/a       n/a        n/a       incomplete  285,942
``signoff-07``         l0c_top    ECO PASS        +0.208    0         +0.062     n/a       0           285,942
``area-01``            both       cells by step   n/a       n/a       n/a        n/a       n/a         n/a
``tie-01``             l0c_quad   GDS, F = 12     +1.270    0         +0.078     not read  0           305,159
``tie-01``             l0c_quad   timing, layout  +1.188    0         +0.065     n/a       0           305,159
``tie-01``             l0c_top    GDS, F = 12     +0.323    0         -0.003     not read  0           279,926
``area-02``            l0c_quad   GDS, F = 12     +1.727    0         +0.068     not read  0           304,028
``area-02``            l0c_top    GDS, F = 12     +0.402    0         +0.108     not read  0           279,579
``signoff-08``         l0c_quad   sign-off PASS   +1.675    0         +0.059     n/a       0           304,028
``signoff-08``         l0c_quad   ECO PASS        +0.858    0         +0.066     n/a       0           315,978
``checks-04``          both       flat, frozen    +0.388    0         +0.059     n/a       n/a         n/a
``checks-04``          both       flat, ECO       +0.378    0         +0.066     n/a       n/a         n/a
``drcx-02``            l0c_top    extra DRC       n/a       n/a       n/a        n/a       incomplete  285,942
``signoff-09``         l0c_quad   sign-off PASS   +1.675    0         +0.059     n/a       0           304,028
``signoff-09``         l0c_top    record failed   +0.387    0         +0.103     n/a       0           279,579
``signoff-09``         l0c_quad   ECO PASS        +0.858    0         +0.066     n/a       0           315,978
``signoff-09``         l0c_top    ECO, record     +0.321    0         +0.103     n/a       0           279,579
``signoff-10``         l0c_quad   sign-off PASS   +1.675    0         +0.059     n/a       0           304,028
``signoff-10``         l0c_top    sign-off PASS   +0.387    0         +0.103     n/a       0           279,579
``signoff-10``         l0c_quad   ECO PASS        +0.858    0         +0.066     n/a       0           315,978
``signoff-10``         l0c_top    ECO PASS        +0.321    0         +0.103     n/a       0           279,579
``signoff-10``         both       flat, frozen    +0.388    0         +0.059     n/a       n/a         n/a
``signoff-10``         both       flat, ECO       +0.378    0         +0.066     n/a       n/a         n/a
``drcx-03``            l0c_top    extra DRC       n/a       n/a       n/a        n/a       incomplete  285,942
``drcx-04``            l0c_top    extra DRC       n/a       n/a       n/a        n/a       incomplete  285,942
``drcx-05``            l0c_top    extra DRC       n/a       n/a       n/a        n/a       incomplete  279,579
``drcx-06``            l0c_top    ECO extra DRC   n/a       n/a       n/a        n/a       incomplete  279,579
``drcx-07``            both       own extra DRC   n/a       n/a       n/a        n/a       incomplete  n/a
``route-05``           l0c_top    GDS, F = 12     +0.230    0         +0.048     410       0           278,068
``route-05``           l0c_top    timing, layout  +0.240    0         +0.071     n/a       n/a         278,068
``route-05``           both       flat, frozen    +0.240    0         +0.059     n/a       n/a         n/a
``bench-02``           l0c_top    rules bench     n/a       n/a       n/a        n/a       n/a         n/a
``signoff-11``         l0c_quad   sign-off PASS   +1.675    0         +0.059     n/a       0           304,028
``signoff-11``         l0c_top    sign-off PASS   +0.240    0         +0.071     n/a       0           278,068
``signoff-11``         l0c_quad   ECO PASS        +0.858    0         +0.066     n/a       0           315,978
``signoff-11``         l0c_top    ECO PASS        +0.240    0         +0.071     n/a       0           278,068
``signoff-11``         both       flat, frozen    +0.240    0         +0.059     n/a       n/a         n/a
``signoff-11``         both       flat, ECO       +0.240    0         +0.066     n/a       n/a         n/a
``drcx-08``            l0c_top    latch-up, own   n/a       n/a       n/a        n/a       0           278,068
``drcx-08``            l0c_top    extra DRC PASS  n/a       n/a       n/a        n/a       0           278,068
``drcx-08``            l0c_top    ECO latch-up    n/a       n/a       n/a        n/a       0           278,068
``signoff-12``         l0c_quad   sign-off PASS   +1.675    0         +0.059     n/a       0           304,028
``signoff-12``         l0c_top    sign-off PASS   +0.240    0         +0.071     n/a       0           278,068
``signoff-12``         l0c_quad   ECO PASS        +0.858    0         +0.066     n/a       0           315,978
``signoff-12``         l0c_top    ECO PASS        +0.240    0         +0.071     n/a       0           278,068
``signoff-12``         both       flat, frozen    +0.240    0         +0.059     n/a       n/a         n/a
``signoff-12``         both       flat, ECO       +0.240    0         +0.066     n/a       n/a         n/a
``bench-03``           l0c_top    rules bench     n/a       n/a       n/a        n/a       n/a         n/a
``signoff-13``         l0c_quad   sign-off PASS   +1.675    0         +0.059     n/a       0           304,028
``signoff-13``         l0c_top    sign-off PASS   +0.240    0         +0.071     n/a       0           278,068
``signoff-13``         l0c_quad   ECO PASS        +0.858    0         +0.066     n/a       0           315,978
``signoff-13``         l0c_top    ECO PASS        +0.240    0         +0.071     n/a       0           278,068
``signoff-13``         both       flat, frozen    +0.240    0         +0.059     n/a       n/a         n/a
``signoff-13``         both       flat, ECO       +0.240    0         +0.066     n/a       n/a         n/a
=====================  =========  ==============  ========  ========  =========  ========  ==========  ============
