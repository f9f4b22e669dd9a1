Line partition outline
======================

The partition was first placed on the planned 900 x 1,240 um outline while the
equalizer still had 32 taps. Its 35,200 cells filled the rows to 84%, and the
global route found most of the die over capacity. Because the router opens no
Metal1 to Metal4 track over the symbol-buffer SRAMs, every wire between the
north band, the pin channel and the south part must pass through the strip
beside the stack or over the SRAMs as overflow. About 500 nets cross between
the north band and the channel alone, which a 115 um strip cannot carry.

Taller and wider outlines were tried at the same flow settings. A wider strip
lowered the crowding most, so the outline was set to 1,000 x 1,300 um with a
215 um strip and a 110 um pin channel (runs L2 to L12 in the run table). When
the equalizer came down to eight taps, the same outline held only 46% of the
rows, and the floorplan check failed on utilization::

  check_floorplan: FAIL utilization: 45.9% of the rows, target 62% within 5 points

The planned outline then gave 59%, so it was taken back, with the 110 um pin
channel kept.

=====  ==========  =============  =========  ========  ===============  ==========
Run    Outline     Utilization    WNS (ns)   TNS (ns)  Crowded gcells   Die over
=====  ==========  =============  =========  ========  ===============  ==========
L1     900x1240    84.4%          -0.254     -7.18     13,225           54%
L3     1000x1300   62.8%          -0.248     -0.54     7,526            21%
L13    1000x1300   45.9%          +0.049     0         9,711            30%
L14    900x1240    59.2%          -0.057     -0.09     11,572           43%
=====  ==========  =============  =========  ========  ===============  ==========

Most of the remaining crowding lies over the SRAMs. At L14, 8,600 of the
11,600 crowded gcells lie on an SRAM, each with one or two Metal4 wires that
the router's global capacity model does not allow there, although the SRAM
LEF obstructs only Metal1 to Metal3. Whether the detailed router takes these
wires is unchecked, since the flow stops at placement. If it refuses them,
the strip must grow again, to about 215 um.
