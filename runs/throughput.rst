Peak throughput of the repaired RTL
===================================

``scripts/measure_throughput.sh`` builds the testbench at each allowed ``REQ_DEPTH`` (copies of the top RTL with
the default changed) and runs ``+test=workload``: at 40 cycles of memory latency for every depth, at other
latencies with ``+workload_latency`` and, at depth 8, with ``+workload_store_to_read_line``, which sends each
store to the line that the hit before it read. It ran on the RTL of commit 27f61be, with all eight mends of release
1.4. The runs at other options stop after the peak window and are not judged; at 40 cycles the default build's run
judges the peak against 8.0. The script printed::

    REQ_DEPTH run                    cycles a fill
    6        latency_40             9.009 (over the limit of 8.0)
    7        latency_40             8.013 (over the limit of 8.0)
    8        latency_40             7.994
    9        latency_40             8.508 (over the limit of 8.0)
    10       latency_40             7.994
    8        latency_30             8.777
    8        latency_36             8.006
    8        latency_38             8.044
    8        latency_42             8.031
    8        latency_44             8.006
    8        latency_46             8.056
    8        latency_48             8.063
    8        latency_50             8.897
    8        latency_52             8.853
    8        latency_54             8.809
    8        latency_60             9.016
    8        store_to_read_line     10.000

The peak meets a fill every eighth cycle at 40 cycles of latency only, and at depths 8 and 10. The figures do not
fall with latency: 30 cycles gives 8.78. Why the schedule loses slots at latencies other than 40 was not
examined. The 8 fill trackers would allow up to 54 cycles, so the trackers are not what limits it.

The hits run on the same RTL gives a hit latency of 7 to 8 edges over 76 hits on an idle slice, 16 at a fixed
phase and 60 at random phases (``hit_latency_shortest_cycles`` 7, ``hit_latency_cycles`` 8).

Release 1.5: the arbiter's free slot and other orders of the mix
-----------------------------------------------------------------

The script ran again in the checkout of commit ae95d76, whose arbiter leaves a slot free of data operations after
four slots that starved a victim read or fill write (run record "A miss amid reads in every slot"). The workload
run now takes ``+workload_hit_first`` (each fill's hit before its store), ``+workload_hit_back=N`` and
``+workload_store_back=N`` (the hit and the store go to line i - N, by default 20 and 12) and ``+workload_begin=N``
(neither begins before miss N). Every figure of the list above came out the same, to the third decimal. The new
rows, at the two depths that meet the peak with the default mix::

    8        hit_first              8.044
    8        store_19_hit_16        9.831
    8        hit_16_store_19        10.382
    8        hit_16_store_19_from_19 10.238
    8        store_12_hit_20_from_24 8.069
    10       hit_first              8.683
    10       store_19_hit_16        9.574
    10       hit_16_store_19        10.226
    10       hit_16_store_19_from_19 10.351
    10       store_12_hit_20_from_24 8.069

So the 7.994 of the peak belongs to its order (miss, store, hit), its distances (12 and 20) and its start. With
the hit at line i - 16 the hit shares its set with miss i, and a read is held while another request of its set is
in the pipeline; the log of ``hit_16_store_19`` at depth 8 shows the request port held off in 2,357 of 3,312
cycles, against 1,593 of 2,550 in the default run. Why each row loses what it does was not examined. These runs
keep the bench's memory (writes answered after 10 cycles) and ``SCRUB_INTERVAL`` 0; runs with 40 cycles of write
latency and the scrubber at its reset interval were not made.
