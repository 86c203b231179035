==============================================
Run 14: the three timing views of each layout
==============================================

A timing view written while several corners are loaded takes the slow
corner's delays at the fast corner too, and then hides hold misses in the
chip above. The flow has written each corner's view in a session of its
own since the first views (``flow/views.tcl``), but nothing compared the
written views. ``checks/view_corners.py`` now does, as part of
``make views`` (report ``views/corners.rpt`` in each configuration's
folder). Its test, ``checks/test_view_corners.py``, shows it failing on a
fast view with slow delays, on one slower table entry, on a view at
another corner's voltage and temperature, on a missing arc, on an
unreadable or missing view and on views without a delay arc.

The check ran on the views of the working build, whose final DEFs and
GDS have the sums of release 1.1 (base ``0bc189238bff...`` and
``f7c9ce927469...``, ECO ``f6b8922a71d5...`` and ``141b3238dc5e...``,
grade ``6984089057f0...`` and ``5c98fd2175da...``). It was also run once
by hand with a copy of the base's slow view, relabelled as fast, in place
of the fast view: it failed with 872 faults.

=================  ======  ======  ============  =========
Configuration      Pins    Arcs    Delay tables  Result
=================  ======  ======  ============  =========
``talca_ve``       191     319     436           PASS
``talca_ve_eco``   191     319     436           PASS
``talca_ve_133``   191     319     436           PASS
=================  ======  ======  ============  =========

Two arcs as examples, the smallest entry of each table in ns (read from
the same views with the check's own reader):

=================  ===========================  ==========================
Corner             ``res_valid`` from ``clk``   ``clk`` insertion,
                   (base / ECO / grade)         shortest and longest (base)
=================  ===========================  ==========================
slow               2.313 / 2.314 / 2.076        0.731, 1.867
typical            1.449 / 1.450 / 1.306        0.456, 1.162
fast               0.973 / 0.973 / 0.885        0.299, 0.779
=================  ===========================  ==========================

No layout, view or sign-off input changed in this run. CI (``.ci/run``
with an empty ``HOME``, in a fresh clone of 6b436b1 with an empty build
folder) passed in 11 minutes 40 seconds; the model and check tests that
it runs grew from 109 to 117 with the view comparison's eight.
