r22: a density screen at the partition's channel mouth (dropped)
================================================================

Run r19 left 18 pins over the 0.6 ns slew limit, on phasor nets that the router detours round the
channel's inner end, where the north arm's nets, lane 1's read pins and the link pins meet. The
guides of r19's global route show where the tracks run out: a band from x = 1,000 um to the east edge
and y = 740 to 970 um, with up to 180% of the tracks asked for in a 7.2 um gcell and a mean of 48%
over that band. ``scripts/congestion_map.py`` draws the guides' demand over Metal2 to Metal5 against
their tracks (white empty, yellow at half, red full and over).

.. image:: r19_part_congestion.png

This run put a placement blockage with a maximum density of 40% over that band (x = 1,000.13 to
1,582.56 um, y = 739.40 to 969.40 um), so that the cells there would leave tracks to the nets that pass.
The placer honoured it: the cells' share of the band's free area fell from 59.3% to 25.6% after global
placement, and the whole partition's target density rose from 0.56 to 0.58.

Two other faults came up on the way, both fixed for the next run:

- The tree builder took the partial blockage for an obstruction and led lane 1's SRAM latency buffers
  round it, over the SRAM, where the legalizer found no site (``DPL-0036`` on
  ``g_bank[1].u_sram_re/delaybuf_4_clk``). ``-no_obstruction_aware`` let them be legalized.
- The new buffers at the SRAM read-data pins were ``dont_touch``, and repair_design stopped on
  ``RSZ-3006`` when it wanted to buffer the pin-to-buffer net of ``A_DOUT[28]``. The detailed
  placement optimizer had pulled that buffer 178 um toward its loads. The buffers are now legalized
  where they are inserted and locked there, without ``dont_touch``.

Global route did not converge. The displaced cells filled the middle of the channel, and after 60
extra iterations 14,796 gcells were still over capacity (total overflow 40,820), against 31 after 10
iterations and none at the end in run r19:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:26 usage:30 overflow:4
           bbox = (1238.4000, 554.4000) - (1245.6000, 561.6000) on Layer -

The run was stopped there. The channel as a whole is near its capacity, so the band's demand cannot
move elsewhere inside it. The screen was taken out again, and the detours stay for the ECO stage,
which now buffers every driver that the routed parasitics leave over a limit.
