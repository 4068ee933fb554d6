Lane detailed route
===================

Detailed routing of the lane was started twice in this pass: on
``harq_lane/r1`` (the RTL before the pool read port), stopped by hand in its
third pass, and on ``harq_lane/r2``, stopped by hand in its third pass too
(6,693 markers half way through it), to free the machine for a trial with
cell padding. Neither reached a routed database, so the lane has no GDS and
no whole sign-off run yet. Both started from a global route with no overflow.

The router's markers after each pass, with 8 threads (the first pass of
``r1`` shared the machine with another route and the top's placement)::

    pass   r1 markers   r2 markers   time per pass
    0          36,965       35,860   about 23 min alone, 45 to 60 min shared
    1           7,035        6,985   about 25 min
    2           6,041   stopped      about 24 min

After the first pass the markers of ``r2`` were mostly on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    CutSpcTbl            0      0      0      0    103      0
    EOL                  0    752      0     93      0     67
    Metal Spacing      114    175      0    790      0     50
    Short                0    456      6    160      2     82
    eolKeepOut           0   3237      0    303      0    292

The router used 24 to 27 GB. At a 14% gain per pass from the second on, the
route would need many more passes of 25 minutes each, so it has to converge
faster before the lane is routed again.

M2 end-of-line keep-outs between abutting cells pointed at pin access in a
dense placement: the lane sits at 61% after hold repair, and detailed
placement packed cells without padding, although global placement pads each
cell by one site. Run ``harq_lane/pad`` tried that on the global route of
``r2``: one site of padding on each side for a new legalization, then the
same global and detailed route. The first pass gave 35,078 markers against
35,860, with M2 end-of-line keep-outs at 13,557 against 14,220, so padding
is not the cause. Where the markers lie has not been read yet: the router
writes its marker report only at its end, so the next trial will stop after
a few passes (``-droute_end_iter``) and map the markers against the SRAM pin
channels, the port edge and the cell rows.
