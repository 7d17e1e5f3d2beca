.. ==========================================================================
.. r08_eco_reroute.rst: failed reroute of the top's last shorts
.. ==========================================================================

R08 Reroute of the top's last shorts (failed)
=============================================

A trial stage read the routed top of R07, removed the wires of the 29 nets
that the router's 15 violations name, and ran the detailed router again
with the rest of the layout in place. The router's passes went between 47
and 336 violations and ended with 53, all in the same corner of the middle
column channel, so the stage was not taken into the flow.

The nets at that place come up from the strip into the channel's mouth,
where the two tiles' south corners and the channel's own straps leave
fewer tracks than nets. The next attempt should give the channel's mouth
more room, for example by keeping the strip's cells out from under the
middle channel, rather than reroute in place.
