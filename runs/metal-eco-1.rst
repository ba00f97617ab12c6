.. ============================================================================
.. metal-eco-1.rst : trials of the release 1.4 metal-only change
.. ============================================================================

==================================
Metal-only change, trials E1 to E7
==================================

Every trial applies a version of ``eco/commit_deferred.tcl`` with
``flow/metal_eco.tcl`` to the final database of full run 21, the rebuild of
release 1.3, at 8 to 12 threads. The change uses six spare cells of groups
g29 and g35 (specification 9.1) and joins their pins to 19 nets, the six
tie nets that the cells leave included. The table gives the outcome of
each.

=====  ==========================================  ===========================================
Trial  Stage as run                                Outcome
=====  ==========================================  ===========================================
E1     full detailed route of the design           antenna ratio 866 against 200 on the flag
                                                   net at the AOI21's input
E2     as E1, jumper repair on the global routes   clean; ``frozen`` counts 127 nets rerouted,
                                                   108 of them untouched neighbours
E3     other nets held as special wiring           router stops in its database update with
                                                   pin access on; without it one spacing
                                                   violation stays at a mux
E4     as E3, router patches held too, the         0 violations with either (``equiv``
       neighbour released or another scan link     not run)
E5     as E3 with patches, scan enable moved to    the same violation at the mux
       a net with six loads
E6     E5 on the other scan link                   routing clean, antenna ratio 229 against
                                                   200 on the frame-start net
E7     E6 with the mux select on the frame         clean, the held nets equal to the base;
       start ahead of its buffers                  the release mapping
=====  ==========================================  ===========================================

1 Antennas and the router's reach (E1, E2)
===========================================

E1 routed the 19 nets with no violation, but the antenna check after it
found one:

.. code-block:: text

   Net: eco_status_deferred_east
     Pin:   spare_g35_aoi21_0/A2 (sg13g2_a21oi_1)
       Layer: Metal3
         Cumulative area ratio:  866.28
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net carries the flag 1.2 mm from the buffer in g29 to the AOI21 in g35
on Metal3, and the AOI21's input has a gate area of 0.24 um2. A diode, the
main flow's repair, would be a new cell, so the stage runs
``repair_antennas -jumper_only`` on the global routes of the touched nets
before detailed routing. In E2 the flag then ran on Metal5, and the stage
was clean. ``signoff run signoff/ribwort_rmsc_eco.toml --only logic`` on
E2 passed ``frozen`` (no cell added, removed, resized or moved), ``equiv``
(97 s), ``rtl`` (206 s), ``structure`` and ``crossings``, but ``frozen``
counted 127 nets rerouted. The detailed router opens a region around each
unrouted net and routes every net in it again, so 108 neighbours moved.

2 Held nets (E3 to E7)
======================

The stage now turns every other routed net into special wiring of its own
net, one box per segment, via and router patch, detaches its wire and
clears its guides, so that the router sees it as fixed. After routing it
destroys the special wiring and puts back the detached wire of the base,
because the router writes the held shapes back as wire of their nets. It
then compares the raw wire data of every held net with the base and fails
on a difference. Holding 43,536 nets with about 590,000 boxes takes some
30 s.

With pin access on, the router stopped with signal 11 in its database
update (``drt::io::Writer::updateDbAccessPoints``). The stage runs with
``-no_pin_access``, which keeps the base's access points. In E3 and E5 one
violation stayed for all 20 iterations:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_core\/noise_table\[237\] net:u_core\/noise_table\[45\]
     bbox = (628.9000, 1343.9000) - (629.0800, 1343.9350) on Layer Metal2

``noise_table[45]``, the output of the chain register ahead of the new one,
must be routed again since it gains the flag register's scan input, and it
meets the held ``noise_table[237]`` at the two adjacent data pins of mux
``_33774_``. Releasing the neighbour cleared it (E4), and so did another
place in the chain, between ``noise_shadow[166]_reg`` and
``noise_shadow[118]_reg`` (E4), which the release takes, so that no
untouched net is routed again. E5 also moved the scan enable from the next
register's net, which already had eight loads, to a net with six.

In E6 the frame-start tap ``_36301_/B`` was the far end of a 950 um net
from the frame-start logic in the east of channel A, which the stage had
to route again whole for one new load, and its antenna ratio came to 229
against 200. E7 takes the same signal ahead of its two buffers at
``_23262_/Y``, a net of 37 um beside the commit logic. E7 was clean: 0
routing and 0 antenna violations, every held net equal to the base, chain 0
one register longer, 6.5 minutes at 12 threads.
