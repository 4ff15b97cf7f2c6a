============
placed_first
============

The first run of the whole design through detailed placement, with the real
1.0 GHz clock, scan flops swapped in and the eight chains stitched. It was made
with the flow of commit 58ac984 on the RTL of commit 400e45e. The two RTL
commits in between change only the reset value of the ``s_axis_tready`` flop
and the assertions.

Synthesis gave 51,572 cells (12,631 registers). With flops counted as scan
flops the cells take 8,876.7 um2, against the 7,000 um2 of the plan's estimate,
so the core computed at 48% utilization is 188.136 x 144.720 um (1.30:1)
instead of about 174 x 134 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 54,533
   * - cell area
     - 9,150.4 um2
   * - utilization (cells, taps and macros over the core)
     - 49.4%
   * - SLVT share
     - 1,294 cells (2.4%)
   * - array channel width
     - 55.046 um
   * - array channel utilization
     - 39.8% (43.2% of its rows less the halos)
   * - densest 10 um square in the channel
     - 52% (median 47%)
   * - lag array cells inside the channel
     - 10,906 of 13,014

The worst paths are the second-stage adders of the FFT datapaths and the
cycle counter:

.. code-block:: text

      slack levels  from               to                 endpoint
       57.4     23  u_doppler_fft      u_doppler_fft      u_doppler_fft.g_lane[3].u_datapath.line2_partial_im[17]$_DFF_P_/D
       69.6     25  u_doppler_fft      u_doppler_fft      u_doppler_fft.g_lane[2].u_datapath.line2_partial_im[17]$_DFF_P_/D
       84.4     28  u_scheduler        u_scheduler        u_scheduler.cycle_count[31]$_SDFF_PP0_/D
      105.4     26  u_tracker          u_tracker          u_tracker.part_low[22]$_DFF_P_/D
      112.1     28  u_detector         u_detector         u_detector.last_write_cycle[30]$_DFFE_PP_/D

A placement density target of 0.62 first gave squares of up to 64% (median
56%) in the array channel and a worst slack of +37.8 ps. The target was
lowered to 0.5 for this run, which spread the array to the figures above.

A trial global route of this placement (not part of the flow) used 20% of the
tracks with 6 overflows, next to the pins of capture bank 0. Hold, the fast
corner, the clock tree and routing were not run here.

.. image:: placed_first.png
   :width: 600
