QR Givens array
===============

The array folds every projected row of a frame into the 96 × 97 factor with
the Givens fold of the engine specification. Its ports are fixed; the
operation, schedule and memory map sections follow.

.. table:: Ports of qr_array (core clock)

   ===================  ====  ====  ===================================================
   Port                 Dir   Bits  Meaning
   ===================  ====  ====  ===================================================
   clk                  in    1     core clock
   rst                  in    1     synchronous reset, active high
   frame_start          in    1     pulse while idle: clear the factor for a new frame
   idle                 out   1     high when no row is in flight and no clear runs
   row_valid            in    1     row stream word valid
   row_ready            out   1     row stream word accepted
   row_data             in    36    fp36 word of a 98-word row record
   row_last             in    1     last word (residual) of a row record
   rows_done            in    1     pulse: no more rows this frame
   factor_ready         out   1     level: every row folded, factor may be read
   factor_read          in    1     read strobe, accepted only while factor_ready
   factor_row           in    7     pivot row k, 0..95
   factor_col           in    7     column j, 0..96 (96 is the residual)
   factor_data          out   36    two cycles after factor_read: d_k if j = k,
                                    r̄_kj if j > k, zero if j < k
   sat_flag             out   1     sticky saturation, cleared by frame_start
   second_form_count    out   24    pivots that used the three-product form, this frame
   ===================  ====  ====  ===================================================

A row record is the weight δ followed by the 96 clone columns and the
residual. rows_done may come at any time after the last row's final word,
including in the same cycle. factor_ready drops at the next frame_start.
