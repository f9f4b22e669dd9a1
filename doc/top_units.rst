Top-level units
===============

This note gives the boundaries between the units of ``drx_top``, so that each
can be built and tested on its own. Arithmetic and timing rules are those of
the Lobito-DRX design specification. Every unit runs on ``core_clk`` and its
synchronized reset ``rst_n`` unless noted.

Hierarchy
---------

============================  ============================================================
Instance                      Contents
============================  ============================================================
``u_line0`` .. ``u_line3``    ``drx_line`` partitions
``u_reg_port``                ``drx_reg_port``: reg side, request and acknowledge crossing
``u_decoder``                 ``drx_reg_decoder``: global registers, windows, fills, ``cfg_`` buses
``u_strobe``                  ``drx_strobe``: strobe checking and distribution
``u_scheduler``               ``drx_scheduler``: slots, symbol-buffer bus selection
``u_fft``                     ``drx_fft``: load, butterfly, banks, twiddle tables, CORDIC
``u_tone``                    ``drx_tone``: tone stage, slicer, LMS, slip rotation, taps,
                              bit loading, decoder port, error queue, vectoring port
``u_passthrough``             ``drx_passthrough``: two register stages
============================  ============================================================

Scheduler and FFT
-----------------

=======================  ====  =====  ==========================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``fft_start``            in    1      pulse: load and transform the symbol on the ``sb_`` bus
``fft_slot``             in    2      ring slot to read
``fft_scale``            in    12     ``FFT_SCALE``
``fft_done``             out   1      pulse: Z is in the banks
``fft_busy``             out   1      load or stages running
``tables_ready``         out   1      tables written after reset
``sb_*``                 both         one symbol-buffer bus, selected and registered by the
                                      scheduler (one register stage each way)
=======================  ====  =====  ==========================================================

Because the scheduler registers the selected bus in both directions, the FFT
may present up to four requests after ``sb_wait`` rises; the partition queue
holds eight.

The scheduler registers ``sb_rd`` once for each partition, but keeps a
single copy of the request's slot and address, which it loads on every
request and drives to all four partitions.

FFT and tone stage
------------------

All these ports have fixed latencies, counted from the request cycle to the
cycle in which the result is valid.

=======================  ====  =====  ==========================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``z_req``                in    1      read Z[k] and Z[(2048-k) mod 2048]
``z_k``                  in    11     tone k
``z_valid``              out   1      4 cycles after ``z_req``
``z_k_data``             out   32     Z[k], {im, re}
``z_m_data``             out   32     Z[(2048-k) mod 2048], not conjugated
``tw_req``, ``tw_e``     in    1, 12  W(e) from the twiddle table
``tw_valid``,            out   1, 32  4 cycles later, {im, re}
``tw_data``
``rot_req``,             in    1, 12  W(e) from the rotation table
``rot_e``
``rot_valid``,           out   1, 32  4 cycles later
``rot_data``
``mul0_req``,            in    1,     cmul(x, w) on butterfly leg 1, only while ``fft_busy``
``mul0_x``, ``mul0_w``         32,32  is low
``mul0_conj``            in    1      with the request: cmul(x, conj(w)), formed in the adders
``mul0_valid``,          out   1, 32  3 cycles later, rounded and clamped as cmul
``mul0_p``
``mul1_*``                            the same on leg 2, and:
``mul1_full``            in    1      with the request: the full sum, with 2^12 in place of
                                      the rounding constant 2^14
``mul1_sum``             out   68     full sum {im, re}, 34 bits each, 2 cycles after the
                                      request
``mul2_req``,            in    1,     leg 3, x {im, re} with 17 bits each, always the full
``mul2_x``, ``mul2_w``         34,32  sum without a rounding constant
``mul2_conj``            in    1      as ``mul0_conj``
``mul2_valid``           out   1      3 cycles after the request
``mul2_sum``             out   68     full sum, 2 cycles after the request
``vec_req``, ``vec_y``   in    1, 32  vectoring CORDIC on {im, re}
``vec_valid``,           out   1, 16  angle in 2^-16 turn, 20 cycles later at most; requests
``vec_angle``                         are taken only while ``vec_busy`` is low
``vec_busy``             out   1
=======================  ====  =====  ==========================================================

The tone stage must not use the multipliers, ``z_req``, ``tw_req`` or
``rot_req`` while ``fft_busy`` is high, because the stages read both tables.
None of them may be used before ``tables_ready``.

The full sums come straight from a leg's product registers, so the user
registers them in the cycle in which they are valid, and its own result is
ready 3 cycles after the request, as a rounded product is. ``mul1_p`` and
``mul1_sum`` are both driven after every request, but only the one that
``mul1_full`` chose is meaningful.

``drx_tone`` uses these services only inside its own slots, which the
scheduler starts after ``fft_done``, and in rotation passes, which it runs
only while ``turn_allow`` is high. It therefore takes neither ``fft_busy``
nor ``tables_ready``. A pass uses ``rot_req`` and legs 1 and 2, and a slot
``z_req``, ``tw_req`` and all three legs. It counts the fixed latencies itself and takes no valid
output except the CORDIC's. Its CORDIC ports are named ``cordic_req``,
``cordic_y``, ``cordic_valid``, ``cordic_angle`` and ``cordic_busy``, because
its ``vec_`` ports are the vectoring port. A CORDIC request is held until a
cycle in which ``cordic_busy`` is low.

Scheduler and tone stage
------------------------

=======================  ====  =====  ==========================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``tone_start``           in    1      pulse: run the tone slot of ``tone_line``
``tone_line``            in    2
``tone_symbol``          in    4      symbol number n modulo 16
``tone_lms``             in    1      LMS enabled, symbol valid and line not down
``tone_done``            out   1      pulse: slot finished (taps written back)
``last_tone``            out   1      pulse: the last tone of the slot left the decoder port,
                                      was dropped, or the slot had no tone
``symbol_start``         in    1      pulse at the deskew time of each symbol (clears the stall sum)
``stall_cycles``         out   16     stall cycles of the symbol so far
``slip_valid``           in    4      from the partitions
``slip_dir``             in    4
``turn_allow``           in    1      scheduler idle and tables ready: a rotation pass may run
``turn_hold``            out   1      a move waits or a pass runs: start no symbol
``pilot_valid``          out   4      to the partitions
``pilot_phase``          out   16     shared by the four partitions
=======================  ====  =====  ==========================================================

Register decoder and memory owners
----------------------------------

``drx_fft`` serves addresses 0x1000 to 0x27FF and ``drx_tone`` 0x3000 to
0x3DFF through one window port each.

=======================  ====  =====  ==========================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``win_req``              in    1      pulse: one access
``win_we``               in    1
``win_addr``             in    14     word address less 0x1000 (``drx_fft``) or 0x3000
                                      (``drx_tone``)
``win_wdata``            in    32
``win_ack``              out   1      pulse: access done, read data valid
``win_rdata``            out   32
``fill_req``             in    1      pulse (``drx_tone`` only)
``fill_bits``            in    1      0: taps, 1: bit loading
``fill_line``            in    2
``fill_value``           in    32
``fill_done``            out   1      pulse
``drop_inc``,            out   1      counter increments
``overwrite_inc``
=======================  ====  =====  ==========================================================

The decoder drives ``win_we``, ``win_addr``, ``win_wdata`` and the fill
inputs from the command that the register port holds until the access is
answered, and it raises no new request before ``win_ack`` or ``fill_done``.
``drx_fft`` takes its window inputs with ``win_req`` and selects the read
data by the access it holds, so its inputs may change after the request. The
``cfg_`` buses to the partitions carry the same held command, and only
``cfg_sel`` is registered for each line.

Configuration comes straight from the decoder's registers: ``band`` (16 x 27
bits), ``pilot`` (4 x 18 bits), ``lms_shift`` (5), ``stall_bound`` (16),
``line_enable`` (4), ``lms_enable`` (4).
