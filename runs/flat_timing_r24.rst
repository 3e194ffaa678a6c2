Flat timing of run r24 on the hand-off views
============================================

The hand-off views of run r24 were built from a copy of its routed build folder with the commit that adds
``make handoff``, and flat timing was run on them. No layout stage was run again, since every stage's
content stamp matched. The two streams were taken as they stood (``-o`` on both final.gds files), because
flow/lib/gds.py, unchanged since before r24, had a newer file time in the fresh work tree. The command was::

   make NUM=2 CPUS=12-14 CHECK_THREADS=2 VIEW_SOURCE=final \
       -o build/sni_lane/final.gds -o build/panaro_sni/final.gds handoff-views handoff-flat-timing

which is ``make handoff`` without its recursive calls, since make does not pass ``-o`` on to them. The
SPEF of each level and corner comes from scripts/extract_spef.tcl on the final database. The kit's rules
hold one model, so the slow, typical and fast SPEF of a level are the same file in all but name. Each
session took 34 to 84 s on two threads and peaked at about 1.5 GB.

Results
-------

.. table:: Flat timing of r24 on the hand-off SPEF (ps)

   ====== ======== ========= ========================================= ======== ===============================================
   mode   corner   setup WNS worst setup end                           hold WNS worst hold end
   ====== ======== ========= ========================================= ======== ===============================================
   func   slow     +6.7      u_regs.lreg_addr[1]                       +26.9    u_lane0/u_walker.u_parse.s9_name_at[0] (SI)
   func   typical  +145.9    u_name_out.record_done                    +15.8    u_lane0/u_walker.u_parse.s9_name_at[0] (SI)
   func   fast     +216.4    u_name_out.record_done                    +10.0    u_lane0/u_walker.u_queue.entry_kind[4][1] (SI)
   mbist  slow     +6.7      u_regs.lreg_addr[1]                       +26.9    u_lane0/u_walker.u_parse.s9_name_at[0] (SI)
   mbist  typical  +145.9    u_name_out.record_done                    +15.8    u_lane0/u_walker.u_parse.s9_name_at[0] (SI)
   mbist  fast     +216.4    u_name_out.record_done                    +10.0    u_lane0/u_walker.u_queue.entry_kind[4][1] (SI)
   shift  slow     +469.4    scan_out[11]                              +1.3     u_ahb.core_addr[10], from haddr[10]
   shift  typical  +959.8    scan_out[11]                              +15.8    u_lane0/u_walker.u_parse.s9_name_at[0] (SI)
   shift  fast     +1226.6   scan_out[11]                              +10.0    u_lane0/u_walker.u_queue.entry_kind[4][1] (SI)
   ====== ======== ========= ========================================= ======== ===============================================

TNS is 0 in every mode and corner, and the check prints ``flat timing: PASS``. The mbist mode reads the
same worst ends as the func mode, and no BIST controller path is among the ten worst ends of any group.
Those slacks rest on the abstract SRAM views and are estimates.

The worst setup path runs inside the top's register file, from the held AHB address to the lane register
bus address::

   Startpoint: u_regs.access_addr[0]$_DFFE_PP_
   Endpoint: u_regs.lreg_addr[1]$_SDFFE_PP0P_
                           773.94  773.94   clock network delay (propagated)
    1    0.83   11.76   29.21 1560.25 v hold37415/Y (BUFx2_ASAP7_75t_R)
                                 1560.34   data arrival time
                          682.42 1571.42   clock network delay (propagated)
                           39.15 1585.57   clock reconvergence pessimism
                                    6.66   slack (MET)

Seven hold buffers stand in its last 210 ps, and eleven in all. The lanes' worst setup ends, u_walker.u_parse.work_point[3] in
each lane, read +15.75 ps.

The smallest hold margin is in shift mode at the slow corner, from the AHB address pins to the fabric
registers. The port's budget counts from the mean scan clock arrival over every register of the block
(598.8 ps), while the fabric registers take the scan clock at 668.4 ps behind their delay line::

   Startpoint: haddr[10] (input port clocked by scan_clk)
   Endpoint: u_ahb.core_addr[10]$_DFFE_PP_
                         598.84  598.84   clock network delay (propagated)
    2    9.06   32.66   37.08  636.71 v port_rebuffer_026356/Y (BUFx4_ASAP7_75t_L)
                                  675.29   data arrival time
                         668.38  668.38   clock network delay (propagated)
                                    1.29   slack (MET)

Extraction
----------

A first version of the extraction script sourced the platform's setRC.tcl before extracting. Its
set_layer_rc values changed the extraction (the lane's SPEF shrank from 148.0 MB to 127.9 MB, and its
first three million lines held 516,216 resistors of 11.2 Mohm in all, against 628,728 of 20.8 Mohm from
the rules alone), and the same path above then read -8.6 ps (TNS
-17.0 ps, two ends). Sign-off keeps the kit's resistances whatever set_layer_rc says, so the script leaves
setRC.tcl out. With it out, the hand-off SPEF and the flow's own final.spef give the same shift-mode
figures at the slow corner (+469.4 ps setup, +1.3 ps hold).

The run record of r24 gave flat setup of +15.4 ps, from the parasitics it names there. The hand-off SPEF
reads the register file path above 8.7 ps lower. The cause of the difference has not been traced.

Not run
-------

Sign-off's own extraction and timing were not run on r24, so these figures are the project's flat check
alone. The streams were not merged again, and the typical SPEF has no corner of its own in the kit.
