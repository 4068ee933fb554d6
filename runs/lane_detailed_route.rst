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
is not the cause.

Run ``harq_lane/mark`` routed the global route of ``r2`` again for two
passes only (``-droute_end_iter 1``, 12 threads), which gave the same 6,985
markers and wrote their report. Counted by place, 6,487 lie in the cell rows
below the SRAMs, 486 in the band along the port edge, 11 in the SRAM pin
channels and 1 beside the SRAMs. Counted by the nets they name, the three
unpacker decoders account for 8,291 of the 13,409 net names in the report, the packer for
826, the unpacker's window for 692 and VSS for 635. Markers per 20 um
square, north at the top, west on the left::

        0     0     0     2     0     0     0     0     3     0
        0     0     0     3     0     1     0     0     2     0
        8    30    19    25     3    20    33    16    51     7
       71   113   124   107   136   127   152   132   170   133
      117   141   100    68   360   174   314   554   129   170
      523   448   211   149   367   283    84   165    72   149
      117   175   103   126    72   121    72    45    57    31

So the route fails where the decoders' one-hot length and start networks are
placed, which the global router's coarse cells do not show as overflow. The
next trial spreads those cells (padding or a lower target density for the
decoder instances alone) and is judged on the markers of the first two
passes. The decoders are also behind the lane's timing (F4) and size (F3),
so an RTL rework of the unpacker would serve all three.
