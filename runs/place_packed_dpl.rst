Failed run: detailed placement of the packed RTL
================================================

Run ``place_packed_dpl``: ``make signoff`` in a fresh clone of commit 0286b78, with synthesis and the
floorplan taken over from the CI run of the same RTL. It stopped in the placed stage's legalization,
45 minutes in::

   [INFO FLW-0964] Added 3172 cells to PD_CH1.
   [INFO FLW-0965] Moved 1954 cells to their own side of the PD_CH1 edge, 1420 of them without a connected cell there.
   [INFO FLW-0968] Moved 63 cells at the edge wholly inside PD_CH1.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [ERROR DPL-0017] cannot place instance u_ch1/u_queue/pair_low_older\[47\]$_SDFFE_PP0P_.

The region was not full: its rows held 3,985 um2 of cells in 11,629 um2 (34%), and no 10 um square
of it was more than 56% occupied. The named flop moved 0.02 um once legalization was allowed further.
Run again on the same database with a limit of 3,000 by 600 um, legalization placed every cell
(77,018, all by the diamond search) with a largest move of 36.4 um, by two buffers,
``u_ch1/u_read_buffer/place18073`` and ``place18074``. The domain step had put them at
(253.58, 136.99), in the 2 um between the channel 1 write buffer's second macro (east edge at
251.88 um) and the region's east edge (253.91 um), where only the row-end taps fit. Their nearest
free sites lay above or below that 47 um tall macro. The previous outline had the same 2.03 um
sliver, and its legalization stayed within the stock limit.

Fix (commit ff410a9): the domain-aware wrapper of ``detailed_placement`` passes a limit of 60 um by
40 um (``MTP_PLACE_MAX_DISPLACEMENT``), and the placed stage uses the wrapper too. With it the same
database legalized in 82 seconds with the same 36.4 um largest move. The sliver itself is left as
it is; the two buffers end above or below the macro.
