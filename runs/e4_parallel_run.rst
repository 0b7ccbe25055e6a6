==========================
Parallel Run Markers of e4
==========================

.. sectnum::
   :suffix: .

Markers
=======

With the router's patches back in the GDS (run e4), two classes of the kit's
KLayout deck that stock blocks also break grew about threefold, while the
tip-to-tip classes of the same layer fell. The deck codes M4.S.5 as
``m4.space(25.nm, projection).edges.with_angle(0).with_length(0..44.nm)``,
which flags two M4 shapes on adjacent tracks (24 nm apart) that run side by
side for less than 44 nm. M5.S.5 is the same rule on M5. The following table
gives the markers of the sign-off DRC check of e3 (patches dropped) and of
e4 (patches kept) on the same 174 windows.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Class
     - Rule
     - e3
     - e4
   * - M4.S.3, M4.S.4
     - tip to tip of two M4 on adjacent tracks, at least 40 nm
     - 2,043, 1,699
     - 78, 53
   * - M4.S.5
     - parallel run of two M4 on adjacent tracks, at least 44 nm
     - 2,810
     - 9,146
   * - M5.S.5
     - parallel run of two M5 on adjacent tracks, at least 44 nm
     - 662
     - 1,938

Method
======

The two sign-off runs drew the same windows but numbered them differently,
so each e4 window was paired with the e3 window of the same M3 extent. 163
pairs matched exactly, and the other 11 were left out. In each pair the
merged M4 and M5 of e3 were subtracted from those of e4, which leaves the
metal that only e4 holds, and the reverse gives the metal that only e3
holds. A marker found in one run only was then tested for such metal within
26 nm across its edge, which reaches the other shape of the pair. Markers
were taken from each window's own report, so a marker in two overlapping
windows counts twice. The scripts ran in KLayout's Python module on the
window GDS files and reports that sign-off left, and they are not kept.

Findings
========

Every marker that e4 adds lies at metal that only e4 holds, and almost all
of them have a parallel run of exactly 1 nm, the database unit and the
manufacturing grid of the kit. The following table gives the counts over
the 163 window pairs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Markers
     - M4
     - M5
   * - S.5 markers, e3 and e4
     - 3,412, 10,750
     - 752, 2,276
   * - S.5 markers of e4 only, at metal that only e4 holds
     - 7,666 of 7,666
     - 1,584 of 1,584
   * - of these, with a parallel run of 1 nm
     - 6,914
     - 1,442
   * - S.3 markers of e3 only, at metal that only e4 holds
     - 1,728 of 2,279
     - none in either run

The added metal at the new markers is a line end drawn longer on its own
track, 24 nm wide and mostly 10 to 40 nm long on M4 (6 to 34 nm on M5). A
typical case is in window 0 of e4. On the M4 track at y 67.728 to 67.752 um
a line ends at its VIA34 pad (x 28.897 to 28.937). On the track above, a line
starts at x 28.969. In e3 the two ends stand 32 nm apart along the track, and
the deck flags M4.S.3. In e4 a patch from x 28.937 to 28.970 carries the lower
line 1 nm past the start of the upper one, so the tip-to-tip marker is gone
and an M4.S.5 marker of 1 nm stands in its place.

Cause
=====

The router clears the corner rules of the technology LEF between line ends
on adjacent tracks (LEF58_CORNERSPACING of 40 nm between convex corners, and
LEF58_EOLKEEPOUT) by extending one end with a patch until the two ends
overlap. For those rules an overlap of one database unit is enough, and the
LEF has no rule on the length of a parallel run, so the router reports the
place as clean. The deck allows two line ends on adjacent tracks either at
least 40 nm apart along the track (M4.S.3, M4.S.4) or side by side for at
least 44 nm (M4.S.5). The router's patch moves the pair from the first class
into the second. When the ECO stage dropped the patches (e3), the same
places showed as tip-to-tip markers instead. Which of the two LEF rules made
each patch was not traced.

Fix for the Next Route
======================

The rule is not judged, since stock blocks break it too, so nothing was
changed in the flow. A fix would act on the router's database after routing
and before fill. Each line-end patch whose overlap with the line end on the
adjacent track is under 44 nm is lengthened on its own track to a 44 nm run
where the track leaves the end-of-line spacing of 40 nm to the next shape,
and is otherwise cut back so that the ends stand 40 nm apart. Only the 1 nm
cases need the search, since they are 90% of the new markers. The router's
checker and the deck on clips would then show whether the corner rules still
hold. This has not been tried.
