==============================
Power grid: drop at the macros
==============================

1. Run
======

The whole sign-off run of ``route_first`` measured a static drop of 5.84%
on VDD and 5.79% on VSS, against 3%. Its ``ir`` check reported:

.. code-block:: text

   Net              : VDD
   Total power      : 1.69e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 4.09e-02 V
   Percentage drop  : 5.84 %

2. Cause
========

The register files draw most of the power. Sign-off adds the 1.5 mW and
1.0 mW of the specification to each macro's own Liberty power, and the
kit's views charge 1.345 pJ for every clock edge on each clock pin, so each
macro came to 6.9 to 7.4 mW, and the 20 macros to 142 mW of the 169 mW.

The drop map of that run, binned in 6 um squares, was 3 to 10 mV away from
the macro rows, 20 to 28 mV in the channels between macros and 39 to 41 mV
at the macro supply pins. The current file showed where it was lost. The
M7 straps, at a pitch of 21.6 um, land beside a macro rather than over it,
so each macro's current ran sideways through the 0.288 um M6 straps. One
segment of 3.6 um beside ``u_staging.u_bank_0`` carried 2.4 mA, a drop of
about 12 mV on that segment alone. The M8 and M9 straps at 21.6 um also fed
each M7 strap only every 21.6 um.

3. Trials
=========

The grid variants were built with ``pdngen`` on the placed database of RTL
ba9f5d5d2866 and solved with OpenROAD's ``analyze_power_grid``, fed at the
M9 pins, with the layer resistances of the sign-off run and its power for
each instance (48,655 of its 57,103 instances exist in the placed database,
160 mW in all). The unchanged grid gave 5.80% there, against 5.84% from
sign-off on the routed database, so the trial ranks the variants but is not
a sign-off figure.

The table below lists the worst VDD drop of each variant.

=======================================================  ==========
Grid                                                     VDD drop
=======================================================  ==========
as routed (M8, M9 at 21.6 um)                            5.80%
M8 and M9 at 10.8 um                                     3.83%
one M7 strap of each net over every macro                3.77%
both                                                     1.47%
both, macro M7 straps 1.088 um wide                      1.22%
=======================================================  ==========

VSS gave 1.48% with both changes.

4. Fix
======

The M8 and M9 straps now have a pitch of 10.8 um, and the macro grid puts
one 0.544 um M7 strap of each net over every macro, joined to M6 below and
M8 above. The narrow M7 strap was kept, since M7 carries signals over the
macros and the wider one gained only 0.25%. The M9 straps are the block's
supply pins, so the block now has 18 of them on each net.

5. Not checked
==============

The sign-off figure of the new grid comes from the next whole run. The DRC
deck has not yet seen the macro grid's M7 straps and their vias.
