Top: the nets between the strip and tile column 0
=================================================

The project's neighbour-net measurement on the first routed top passed all
3,684 tile-to-tile nets and failed the nets between the strip and column 0:

::

      not_two_pin    109 of 4644 nets
      off_track      514 of 4644 nets
      too_long       153 of 4644 nets
      too_long: u_tile_0_0/ab_ctl_in[0] to the strip runs 17.679 um east of the strip across a channel of 5.670 um
      off_track: u_tile_0_0/ab_ctl_in[0] to the strip leaves the track of its pin by 11.701 um in the channel
    longest neighbour route: 64.950 um, u_tile_1_0/dn_out[47] to the strip (channel 5.670 um)

The strip's row staging registers, their output inverters and the scan port
buffers were placed freely, so each net jogged in y and the router often made
the jog in the channel. Timing-driven global placement had kept 697 buffers
of its own repair on these links, and later repair added more into the
horizontal channels' rows. On the drain side each dn_out bit went straight
to eight drain buffer segments, a net that also ran vertically in the
channel.

A hook after global placement now removes the placement's buffers on these
nets and places each boundary cell against the strip's east edge on the row
of its pin's track, within 1.73 um of the edge: the register with its
inverter, the scan port buffer, or a new receiving buffer for each drain bit.
The cells are fixed, the nets are kept from repair, and the channel is open
only on M4 and M6.

=================================== ============ ===========
figure                              before       after
=================================== ============ ===========
nets not a single net               109          0
nets off their pin's track          514          0
nets longer than channel + 4 um     153          0
longest strip link                  64.95 um     under 5.77 um
setup WNS at SS (sign-off)          +131.5 ps    +98.4 ps
hold WNS at FF (sign-off)           +0.35 ps     +1.8 ps
hold cells, strip's cell area       6.00%        6.43%
=================================== ============ ===========

The scan turns at the east margin, which join a tile's two chains along its
east edge (61.9 um for pins 61.5 um apart), are not neighbour nets between
two blocks and are not held to the channel rule.
