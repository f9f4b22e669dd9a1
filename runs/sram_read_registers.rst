SRAM read registers at the pins
===============================

At the slow corner the symbol-buffer SRAM gives its read data 6.80 ns after
the clock, which leaves about 0.6 ns of the 8 ns period to reach the capture
register inside the SRAM wrapper. Global placement pulled these registers and
their enable gates towards their loads, up to a few hundred microns from the
pins, and timing repair then strung inverters along the wire::

  u_symbol_buffer.g_bank[0].u_sram.rdata[18]$_DFFE_PP_/D  7.42  7.96  -0.54 (VIOLATED)

The flow now finds, by query, every register that an SRAM output reaches
directly or behind at most two gates. Before global placement it packs each
register with its gates into the rows next to the SRAM's pins, in pin order,
and holds them there while the placer runs. The hold is released before
detailed placement and repair.

=====  ===================  =========  ========  =========================
Run    Read registers       WNS (ns)   TNS (ns)  Worst endpoint
=====  ===================  =========  ========  =========================
L6     placed freely        -0.535     -11.00    SRAM read register
L7     held at the pins     +0.027     0         Farrow product register
=====  ===================  =========  ========  =========================

The same step holds 544 registers at the top's ten SRAMs. Their read paths
remain the closest at the top (-0.20 ns at run T3), because the FFT banks'
outputs at the far ends of a 685 um macro wait for registers packed in pin
order from its west end. Sorting each row's registers around their pins, not
from the macro's edge, is the next change to try.
