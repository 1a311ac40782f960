=======================================
r41: the streams of release 1.4's GDS
=======================================

Release 1.5's release run (r36) streamed release 1.4's layout to a GDS of r32's size that differed from r32's in
1,470 bytes within its first 2.4 MB. ``scripts/gds_compare.py`` walks two streams record by record, names each
differing record with its offset, type and structure, and tells the date fields of ``BGNLIB`` and ``BGNSTR`` from
content. On the streams of r32, r36 and the working build (streamed at 04:09, 08:00 and 03:06), every pair differed
in the same 245 records, the library's date and the date of each of its 244 structures, 6 bytes each (hour, minute
and second, modified and accessed), and in nothing else::

        record     offset type     class     structure                change
             2          6 BGNLIB   timestamp -                        modified 2026-12-24 04:09:24 -> 2026-12-24 08:00:49, ...
             5         62 BGNSTR   timestamp VIA_VIA67                modified 2026-12-24 04:09:24 -> 2026-12-24 08:00:49, ...
        188813    2362340 BGNSTR   timestamp pucch_rx                 modified 2026-12-24 04:09:24 -> 2026-12-24 08:00:49, ...
    PASS streams match except 245 timestamp records (1470 bytes)

The top cell is written last among the structures, at 2.36 MB, which is why the bytes lay in the first 2.4 MB. The
stream step writes with KLayout's default options, which date the library and each structure with the time of the
run; no setting of the step changes that.

From commit ``0b3fef8`` the stream step clears those dates (``scripts/gds_clear_dates.py``, which refuses a damaged
stream), so one layout always gives the same bytes. In the release run r40 the stream of release 1.4's layout
reported ``dates cleared in 245 of 245 records (244 structures)``. That stream against r36's::

    PASS streams match except 245 timestamp records (2940 bytes)

(now 12 bytes a record, since every date word is cleared), and a copy of r36's stream with its dates cleared had the
same SHA-256 as r40's (``c2bcae14...``), as had r32's and the working build's, cleared the same way. The comparison
failed as it must on a stream with one XY coordinate moved by one unit (``make gds-compare-fault``, exit 1,
``FAIL content: XY record ... point 0 x: ... -> ...``), and exits 2 with ``FAIL cannot run`` on a truncated stream.
