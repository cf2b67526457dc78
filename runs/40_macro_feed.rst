=====================================================
Run 40: macro clock buffers fed from no delay line
=====================================================

Release 1.3's tree report gives a worst clock slew of 229.3 ps at the input
of ``clkbuf_macro_0`` (run 38). The tree stage hangs each SRAM's clock pin on
a buffer of its own (``macro_clock_buffer``, BUFx8 LVT), fed from the net of
the register tree whose estimated arrival comes closest to the macro's target
(``feeding_net`` in ``flow/cts.tcl``). The delay lines' inner nets are among
the candidates, and their drivers are the delay cell, BUFx2 RVT, sized for
delay and not for drive.

Traced on run 39's global-route database with the global-route estimate at
SS (a scratch OpenROAD session, not committed):

::

    buffer           fed from                  driver              half-perimeter  input slew SS
    clkbuf_macro_0   delaynet_line_line4_1_1   BUFx2_ASAP7_75t_R      134.8 um        228.8 ps
    clkbuf_macro_9   delaynet_line_line6_0     BUFx2_ASAP7_75t_R      121.5 um        196.8 ps
    clkbuf_macro_10  delaynet_line_line9_1_0   BUFx2_ASAP7_75t_R       53.8 um         98.2 ps
    the other nine   BUFx6f or BUFx12 nets     -                  114 to 168 um    63 to 126 ps

``clkbuf_macro_0`` sits beside tag way 0 on the west edge, 70 um west and
64 um north of the delay line that fed it.

The change
==========

``feeding_net`` skips every net whose driver is the delay cell
(``clock_delay_cell``), so that no macro buffer hangs on a delay line. Run 40
is main at e2fc43c with this change, which adds these lines to
``feeding_net`` in ``flow/cts.tcl``:

::

    # A delay line's cells are sized for delay, not drive: fed from them across 120 to 135 um, two
    # macro buffers took 197 and 229 ps of input slew at SS (run 39, global route), so their nets
    # feed no macro.
            if {[[[$driver getInst] getMaster] getName] eq $::clock_delay_cell} continue

The run
=======

Run 39's stages to placement (``9_place.odb``, whose inputs the change does
not touch) were copied into a clone with the change, which ran the tree stage
and global routing with ``THREADS=8``, and then ``make signoff THREADS=8
SIGNOFF_JOBS=6``. A clean clone with the change was started as run 41 and
stopped in its tree stage, so run 40 is not reproduced from an empty build
folder.

::

                                         run 39 (= run 38)     run 40
    macro feeds, measured - target (ps)  -73 to +69            -59 to +74
    tree stage setup / hold (ps)         -46.61 / +9.15        -53.99 / +10.00
    tree stage setup TNS (ps)            -2,612                -875
    tree stage hold buffers              1,658                 1,122
    global route setup / hold (ps)       -47.45 / +10.01       -27.78 / +9.82
    global route hold buffers            182                   159
    global route usage, overflow         27.25 %, 0            27.23 %, 0
    detailed route violations            0                     0 (45.2 min)
    ECO hold buffers                     4                     3
    hold buffers in all                  1,844                 1,284
      input ports / scan / macro pins    831 / 65 / 534        966 / 54 / 3
      between units / rest               244 / 170             88 / 173
    cells routed with taps               54,887                54,250
    utilization routed                   56.17 %               55.98 %
    worst clock slew, tree report        229.3 ps              130.9 ps
                                         clkbuf_macro_0/A      clkbuf_leaf_14_lookup.clk/A

Sign-off
========

``signoff`` gives SIGNOFF PASS, 29 groups (lock included), on run 40's
database. ``make signoff`` then stops in ``make checks`` at
``scripts/power_ratios``, on the hit stream only, as run 38 does.

::

                                         run 38                run 40
    setup, worst (ps)                    +18.02 SS             +11.56 SS
    hold, worst (ps)                     +6.08 FF              +1.42 SS, shift mode
    hold func at SS / TT / FF (ps)       +8.37 / +13.68 / +6.08    +11.28 / +7.73 / +4.78
    port skew func SS / TT / FF (ps)     36.9 / 44.2 / 50.8    49.1 / 34.8 / 43.2
      (limit 58.8)
    clock slew, clock pins (ps)          38.2                  37.73
    clock skew (ps)                      155.3 (run 39)        126.4
    IR drop VDD / VSS                    2.2569 % / 0.8564 %   2.2564 % / 0.93 %
    power, signoff (mW)                  58.69                 58.57
    wire length (um)                     773,493               772,192

The worst setup path runs from ``op_store.store_select[12]`` to
``bist.fail[5]`` at SS. The worst hold check is the removal check from
``rst_n`` to ``reset_synchronizer.first_stage`` in shift mode at SS, 1.42 ps.
The input's external delay counts from the port budget reference register,
whose clock arrival moved with the tree. The hold-buffer ECO stage read
+41.7 ps for hold at SS in shift mode after its buffers. Why it reads so much
more than ``signoff`` on this check was not traced. Its target is 1.0 ps, so
it would not have acted on 1.42 ps in any case.

Power (``scripts/power_ratios``, standard cells, mW):

::

    window       corner    run 38                   run 40
    full_load    TT        14.907                   14.788
    idle         TT        1.850 (12.4 %)           1.842 (12.5 %)
    hit_stream   TT        9.799 (65.7 %)           9.734 (65.8 %)
    full_load    SS        12.126                   12.014
    idle         SS        1.766 (14.6 %)           1.742 (14.5 %)
    hit_stream   SS        8.061 (66.5 %)           7.990 (66.5 %)

The clock network above the bank gates takes 1.725, 1.548 and 1.629 mW at TT
in full load, idle and the hit stream, against run 38's 1.731, 1.553 and
1.635 mW.

Outcome
=======

The change cures what it aimed at. The macro tree's worst input slew falls
from 229.3 to 130.9 ps, and the macro pins need 3 hold buffers instead of 534.
Hold buffers fall from 1,844 to 1,284. Power changes by under 1 %.

Both sign-off margins shrink, though. Setup falls from +18.02 to +11.56 ps,
and hold falls from +6.08 to +1.42 ps, on the reset input's removal check.
That is under the 5 ps hold margin the README's targets aim at, which
leaves room for flat timing at the top. Release 1.3 therefore stays on run
38's database, and main's tree stage is unchanged.

Before the change can be taken, the reset input's removal check needs
margin: either the ECO stage judges it against a 5 ps target, or its budget
leaves room.

Not checked
===========

- Run 40 is not one ``make`` in one clone. Its stages to placement are run
  39's, and run 41 was stopped.
- The removal check was not repaired. Why the ECO stage's figure for shift
  mode differs from ``signoff``'s was not traced.

.. image:: images/run40_final.png
   :width: 100%
