First detailed route
====================

We routed the second placement (07:32) in detail although global routing had not
converged, to reach a GDS and a first sign-off run that names every class of
violation. The global route ended with 74,503 overflowed tracks and -5.566 ns of setup
slack on its own parasitics (see global_route_overflow), so this is a deliberately
dirty pass and not a candidate for sign-off.

A first attempt allowed eight router iterations. After 17 minutes, at 40% of
iteration 0 on seven threads, it reported::

    Completing 40% with 159396 violations.

With that count the later iterations would have taken hours, so we stopped it and
routed iteration 0 alone (``DROUTE_END_ITER=1``) on eight threads::

    Completing 70% with 369115 violations.
    elapsed time = 00:35:11, memory = 4745.93 (MB).
    Completing 90% with 536354 violations.
    elapsed time = 00:54:57, memory = 5142.11 (MB).

Iteration 0 ended after about 75 minutes with::

                   li1    196525
                  met1    280841
                  met2     75739
                  met3     27903
                  met4         0
                        581008

    [INFO DRT-0195] Start 1st optimization iteration.

The setting ends after iteration 1, not 0, and iteration 1 started at 803,982
violations for its first 10%, so we stopped the run there. No routed database, GDS or
sign-off run came out of this pass; every check that needs them (routing, antenna,
timing on extracted parasitics, power, drop, DRC, LVS) is still unjudged.

The violations grow where the global route overflowed (the east end of band 2 and
the lower-left input corner). No router setting removes them: the demand there is
larger than met1 to met4 hold. The fix is in the floorplan and placement, and the next
routed pass should start only from a placement whose global route converges.
