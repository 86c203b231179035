==============
ECO test cases
==============

These cases drive the ECO revision with the improvement rule. Each file is
written by the case generator of the ECO revision's reference model, and
``index.rst`` lists every case with its purpose. The cases of the base
revision are built here by the same steps, with every ``CTRL`` write also
setting ``IMPROVE`` as read-modify-write software does, so their event
times and expected results follow the rule.

The files have the format of the base revision's cases, with two
additions. The first line of every file is a comment, which ``$readmemh``
skips. A stimulus word of kind 5 is a core reset, as listed below.

=======  ==========  ==========================================================
Kind     Name        Meaning
=======  ==========  ==========================================================
5        core reset  ``rst_n`` is asserted in the cycle given for the minimum
                     length and released. Every earlier result has been taken
                     and every earlier APB transfer has completed by then. The
                     events and results after it count cycles from the cycle 0
                     that follows the reset, and the end event counts in the
                     last part.
=======  ==========  ==========================================================

Only ``eco_reset_default`` holds a core reset. Its part before the reset
is shorter than the part after it.
