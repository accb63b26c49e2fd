Constraints on the placed design
================================

The four mode files were first held to the locked limits by the early sign-off run on the
placed DEF of run 02 D. The run reads each mode's constraints at the slow, typical and fast
corners with ideal clocks.

Cause and fix
-------------

Two checks failed on the first attempt::

    FAIL  constrained  32 of 33 items passed
            fail port_hold: 1 ports are timed against a clock for setup, with hold cut
            (give an asynchronous one a set_max_delay): trst_n
    FAIL  sdc          35 of 39 items passed
            fail derate/func: fakeram_256x128 -early -cell_check: the derate helps, by 10%

The SRAM's early check derate had been written as 0.90, which shortens its hold
requirement. It is now 1.10, so the 50 ps hold reads as 55 ps as the plan intends. The TAP
reset ``trst_n`` had its hold cut like ``rst_n`` but no bound, so it now has a maximum delay
of half a tck period with its reason.

==================  ===========================  ===========================
Check               Before                       After
==================  ===========================  ===========================
placement (taps)    PASS                         PASS
exceptions          PASS, 3 of 3                 PASS, 3 of 3
constrained         FAIL, 32 of 33               PASS, 33 of 33
sdc                 FAIL, 35 of 39               PASS, 39 of 39
verdict             SIGNOFF FAIL                 SIGNOFF PARTIAL
==================  ===========================  ===========================

Not checked
-----------

The run was made in a scratch copy with a stand-in design description, since the project's
own was not written yet. An early run judges no slack, no clock latency and no reference
pin, so the port budgets against the mean clock arrival are only checked after the tree.
