.. ============================================================================
.. 2026-12-25-top-spine-congestion.rst : global route of the top
.. ============================================================================

=====================================
Global route of the top
=====================================

The first global route of the top, on routed partition views, stopped with
congestion.  The outline was 399.600 x 181.710 um with a south strip of
6.9 um, and the placement density was 0.60.

::

    Layer   Resource   Demand   Usage (%)   Total congestion
    M2      768073     191564   24.94%      5370
    M4      731402     221150   30.24%      4819
    M6      476560     143360   30.08%      4614
    M7      1898625    280458   14.77%      4283
    [INFO GRT-1286] ... 1049 nets must cross its edge, and at these settings
    the router counts 1110 tracks across it.
    [ERROR GRT-0116] Global routing finished with congestion.

The partitions block M1 to M6 over their whole area, so every east-west wire
of the top runs in the 12 um spine, in the south strip or in the margins.
At x = 150 um the guides of 607 logical nets crossed the spine's band after
the buffer chains were traced back to their drivers.  The largest groups
are u_bank0's fabric request fields going east (46 + 39 + 30 wires), the
fabric response broadcast going west (32 + 32 + 16), the register write
data (32), and the register read data of u_bank2 and u_bank3 (32 each),
whose common bus is formed at the west end rather than beside the banks.
The specification's count for the worst cut is 509.  The spine alone held
about 750 horizontal guides at each cut against 770 tracks on M2, M4 and M6.

Each fix below was judged at global route, on a scratch copy of the clock
tree database, with the partitions unchanged unless stated.  The table
gives the congestion report's entries and the share of the die that the
router found fuller than detailed routing can fill.

================================================  ========  ====  =====
Run                                               Entries   Die   Worst
================================================  ========  ====  =====
South strip 6.9 um, density 0.60                  (22,553)  6.2%  305%
South strip 13.65 um                              7,044     5%    163%
Same, with no rows in the spine                   n/a       14%   345%
South strip 13.65 um, density 0.35, routability   6,096     5%    203%
Banks leave M6 free in a 12 um band at the spine  1,094     9%    141%
Line-data partition also leaves M6 at the spine   307       10%   141%
M6 supply joined to M9 instead of M8              0         0%    none
================================================  ========  ====  =====

The first row counts overflowing gcell edges, the others the report's
entries.  With no rows in the spine the cells moved into the strip, whose
congestion rose to 345%.  Most entries of the runs before the last lay in
places with no capacity at all, where the router sent overflow across a
partition.  In the last of them these were vertical: the M6 supply straps
of the partitions and of the top were joined to the flat M8 straps that lie
over them, and the rows of vias along each overlap left no M7 track across
the line-data partition at y = 37, 55 and 72 um.

The floorplan now keeps a south strip of 13.5 um (13.82 um once aligned),
and each partition leaves M6 to the top in a 12 um band along its spine
edge, where the partition's own router is kept out by an obstruction and its
LEF has only its supply pins.  Both partitions still routed with no marker.
No rows stand beside, between or above the banks.  M6 supply straps are
joined to the upright M9 straps at their crossings only.

The first detailed route then stopped on 23 west pins of rqc_linedata on
M6 with no access point.  The partition stood at y = 13.92 um, which is
half an M6 pitch off the top's tracks, so the strip is now rounded down to
a multiple of 0.192 um (the M4 and M6 pitches) and the north margin takes
the rest.

The detailed route of that clean global route ended with 164,066 markers,
46,837 of them shorts and 45,242 on M6, in a band from y = 100 to 104 um
just inside the banks' M6 band and at the line-data partition's north
edge.  The global router had counted every track, while the stock ASAP7
setting keeps a quarter of them in hand.  With that quarter kept, the same
layout showed 8,167 congestion entries, all horizontal and all beside the
spine, so the bands were made deeper where the partitions allow it.

=============================================  ========  ==================
Run, a quarter of the tracks in hand           Entries   Partition route
=============================================  ========  ==================
Bands of 12 um in both partitions              8,167     clean, clean
Bank 24 um, line data 24 um                    n/a       line data: 1,147
                                                         markers after 9 min
Bank 24 um, line data 12 um                    2,265     clean, clean
Bank 36 um, line data 12 um, spine at 30%      1,108     clean, clean
=============================================  ========  ==================

The remaining entries miss one to four tracks each, at the spine's ends
where it meets the southwest and southeast regions.  The top now keeps the
quarter in hand and lets the detailed router decide.  Its detailed route
ended with 3,996 markers: 3,884 were M5 spacing between a wire on a
partition pin and the partition's obstruction, at every M5 pin of both
partitions, and 36 were spacing between the top's own M8 and M9 strap
pairs.  The obstruction counts as wide metal, which keeps 0.072 um on M3
to M5 (the SPACINGTABLE of the technology LEF), and the notches around the
pins left only 0.048 um.  The strap pairs stood 0.8 um apart where 1.0 um
is needed over a long run.  The notches now grow by 0.096 um and the strap
pairs stand 1.2 um apart.
