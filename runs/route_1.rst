route_1: detailed routing stopped at SRAM pins between M4 tracks
================================================================

Run on the global route of run cts_3 (commit 4f98133), ``make route``.

Global routing had no overflow; at its parasitics the block stood at -63.7 ps of setup (FUNC_HI, SS) and -45.5 ps of
hold (core, FF)::

    M2              806309        319341           39.61%             0 /  0 /  0
    M3             1148650        541268           47.12%             0 /  0 /  0
    Total          5244146       1359582           25.93%             0 /  0 /  0

Detailed routing stopped in its first pass, nine minutes in, on 13 nets of the segment-state SRAMs::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_fabric_if.u_return_buffer.g_ram\[1\].u_ram.u_macro/rdata_out[0]
    [ERROR DRT-0255] Maze Route cannot find path of net u_segment_table.g_macro\[1\].u_sram.rdata\[25\] in worker of routeBox ( 23940 191520 ) ( 27930 195510 ).
    Error: route.tcl, 11 DRT-0255

Cause
-----

The SRAM pins are 24 nm squares on M4 at the macro's edge, at 48 nm pitch, and their centres lie 60 nm above a
multiple of 48 nm from the macro's origin. The M4 tracks start at 12 nm, so a macro's pins lie on the tracks only
if its y is a multiple of 48 nm. The floorplan put the macros on the row grid (0.270 um from the core's edge) alone,
which held for the line-history banks and the top return-buffer macro by chance and missed for the other three
return-buffer macros and the five segment-state macros. The router warned of every off-track pin (DRT-0419, 1,000
times before its message limit) and could not reach some of them.

Fix
---

The floorplan places each macro on the next row on which its pins also lie on the M4 tracks (commit of this record);
both grids meet every 2.16 um. ``make check-floorplan`` now holds every macro to it; on the database of this run it
fails at the eight macros above and passes the rest.

What failed or went unchecked
-----------------------------

No detailed routing result. The floorplan change starts the flow again from the floorplan, so run cts_3's tree and
repair figures are replaced by those of the next run.
