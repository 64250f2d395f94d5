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

Start cycle of the stream and misses together amid reads
--------------------------------------------------------

The peak's figure depends on the cycle in which the stream's first request comes, which the mix does not fix. The
workload run now takes ``+workload_start_delay=N``, which holds the stream back N more cycles after the register
write, and reports the longest time from capture to last beat over misses 0 to 399
(``workload_miss_cycles_max``), over misses 80 to 399 (``workload_window_miss_cycles_max``) and from capture to
acknowledgement over the stores sent with misses 0 to 399 (``workload_store_cycles_max``). A run with a delay
other than 0 is not judged. In every log the first request was taken exactly N cycles after the one at delay 0
(cycle 2082 at delay 0).

``scripts/measure_throughput.sh`` now runs every row at delays 0 to 7, one run to a CPU, and prints the eight
figures, their range and the longest miss and store over the eight runs. It ran on the RTL of commit 8a5be42 with
``BENCH_CPUS=11-14``, and again on commit 2984c03 (the fill seen a cycle late) with ``BENCH_CPUS=12-14``, and both
printed::

    depth  run                          +0     +1     +2     +3     +4     +5     +6     +7   lowest highest    miss  store
    6      latency_40                9.009  9.034  9.034  9.034  9.034  9.034  9.034  9.047    9.009  9.047     128     55 (delay 0 over the limit of 8.0)
    7      latency_40                8.013  8.006  8.006  8.094  8.013  8.013  8.013  7.994    7.994  8.094     137     60 (delay 0 over the limit of 8.0)
    8      latency_40                7.994  8.000  8.000  8.006  8.019  8.000  8.000  8.000    7.994  8.019     140     68
    9      latency_40                8.508  8.069  8.069  8.809  8.809  8.069  8.508  8.508    8.069  8.809     138     67 (delay 0 over the limit of 8.0)
    10     latency_40                7.994  8.997  8.997  8.997  8.997  7.994  7.994  7.994    7.994  8.997     144     77
    8      latency_30                8.777  8.777  8.759  8.777  8.777  8.777  8.777  8.809    8.759  8.809     122     66
    8      latency_36                8.006  8.006  8.006  8.006  8.006  8.019  8.006  8.019    8.006  8.019     118     57
    8      latency_38                8.044  7.994  7.994  8.163  8.163  8.163  8.044  8.163    7.994  8.163     130     66
    8      latency_42                8.031  8.031  8.031  8.000  7.994  8.031  8.031  8.031    7.994  8.031     150     71
    8      latency_44                8.006  8.013  8.006  8.006  8.006  7.994  7.994  7.994    7.994  8.013     150     75
    8      latency_46                8.056  8.056  8.056  7.994  8.056  8.006  8.056  8.006    7.994  8.056     156     82
    8      latency_48                8.063  7.994  8.558  8.063  8.558  8.558  8.558  8.558    7.994  8.558     158     84
    8      latency_50                8.897  8.100  8.897  8.100  8.897  8.909  8.859  8.903    8.100  8.909     164     86
    8      latency_52                8.853  8.884  8.853  8.884  8.853  8.884  8.853  8.871    8.853  8.884     170     87
    8      latency_54                8.809  8.803  8.803  8.853  8.884  8.884  8.784  8.821    8.784  8.884     162     86
    8      latency_60                9.016  9.041  9.060  8.978  9.103  9.103  9.009  9.009    8.978  9.103     172     89
    10     latency_54                8.571  8.627  8.627  8.759  8.564  8.558  8.514  8.552    8.514  8.759     179    101
    8      store_to_read_line       10.000 10.000 10.000 10.000 10.000 10.000 10.000 10.000   10.000 10.000     146     46
    8      hit_first                 8.044  8.721  8.721  7.994  7.994  8.746  8.746  8.746    7.994  8.746     136     68
    8      store_19_hit_16           9.831  9.875  9.856  9.875  9.856  9.868  9.856  9.868    9.831  9.875     151     37
    8      hit_16_store_19          10.382 10.332 10.382 10.382 10.288 10.382 10.382 10.288   10.288 10.382     152     35
    8      hit_16_store_19_from_19  10.238 10.288 10.288 10.288 10.288 10.288 10.288 10.169   10.169 10.288     160     35
    8      store_12_hit_20_from_24   8.069  8.031  8.069  8.031  8.069  8.031  8.069  8.031    8.031  8.069     142     43
    10     hit_first                 8.683  8.683  8.683  8.683  8.683  7.994  8.683  7.994    7.994  8.683     140     77
    10     store_19_hit_16           9.574  9.592  9.592  9.586  9.586  9.574  9.574  9.574    9.574  9.592     155     42
    10     hit_16_store_19          10.000 10.345 10.345 10.357 10.357 10.038 10.038 10.025   10.000 10.357     155     41
    10     hit_16_store_19_from_19  10.245 10.163  9.987 10.050  9.975  9.994  9.975 10.176    9.975 10.245     159     43
    10     store_12_hit_20_from_24   8.069  8.069  8.069  8.069  8.069  8.069  8.069  8.069    8.069  8.069     151     53

At start 0 every row gives the figure of the lists above except two at depth 10, which the mend of the reads that
starved their set moved: ``hit_16_store_19`` from 10.226 to 10.000 and ``hit_16_store_19_from_19`` from 10.351 to
10.245. At depth 8 and 40 cycles of latency every start gives 7.994 to 8.019 cycles a fill, so the peak meets 8.0
at starts 0, 1, 2, 5, 6 and 7 (8.000 is 2,552 cycles for 319 fills exactly) and misses it at 3 and 4. Depth 10
gives 7.994 at four starts and 8.997 at the other four.

The longest miss of each row is always one of misses 10 to 17. The first twelve misses come back to back, before
the stores and hits begin, so all eight fill trackers are taken and later misses wait in the queue. At 50, 52 and
60 cycles of latency, and at depth 10 with 54, that miss takes longer than the memory latency plus 110 cycles
(164, 170, 172 and 179 cycles). Over misses 80 to 399 the longest stays within that bound in every row:

.. list-table:: Longest miss over misses 80 to 399, over the eight starts
   :header-rows: 1

   * - row
     - cycles
     - memory latency plus 110
   * - depth 8, latency 40
     - 89
     - 150
   * - depth 10, latency 40
     - 101
     - 150
   * - depth 8, latency 54
     - 123
     - 164
   * - depth 10, latency 54
     - 123
     - 164
   * - depth 8, latency 60
     - 156
     - 170

The hits run takes ``+amid_hits_misses=K``, ``+amid_hits_store_misses`` and ``+amid_hits_latency=N``. With any of
them it only sends K misses in consecutive requests amid the reads of the default run's miss amid hits, to sets
0xA1 to 0xA8 whose ways hold clean lines, prints each miss's time from capture to last beat or acknowledgement, and
is not judged. Without them the run is unchanged. At depth 8, on commits 8a5be42 and 2984c03 alike:

.. list-table:: Misses together amid reads, each miss's cycles in the order taken
   :header-rows: 1

   * - K
     - read misses, latency 40
     - store misses, latency 40
     - read misses, latency 54
     - store misses, latency 54
   * - 1
     - 78
     - 88
     - 92
     - 102
   * - 2
     - 78 80
     - 88 90
     - 92 94
     - 102 104
   * - 4
     - 78 80 85 90
     - 88 90 95 100
     - 92 94 99 104
     - 102 104 109 114
   * - 8
     - 78 80 85 90 92 97 102 106
     - 88 90 95 100 102 107 112 106
     - 92 94 99 104 106 111 116 120
     - 102 104 109 114 116 121 126 120

Runs with K from 1 to 8 give the first K figures of the K = 8 row. The read misses are answered 6 cycles apart. A
trace at K = 8 shows each later burst taken right after the fill two ahead of it sends its last beat, so the two
fill buffers, and not the memory, set the pace. Each miss ahead adds 2 to 5 cycles here, since the misses were
taken 1 to 4 cycles apart.

The interface's bound of the memory latency plus 110 cycles counts at most eight words on each data macro ahead of
a miss's fill write. That holds only once the miss's data is in a fill buffer, and its data is taken only while a
buffer is free. Each buffer is held from its first beat until its fill operation reaches the decision stage. With
no other miss, or one, outstanding, a buffer is free when the data comes and the bound holds. Each further miss
whose data comes first can hold a buffer for eight words at 12 cycles each and for about 8 cycles from the fill
operation's arbitration to its decision stage (s+5), about 104 cycles. The two buffers drain in parallel, so n misses ahead add at most about 104 cycles for every two
beyond the first. A miss also needs one of the eight trackers and, with a dirty victim, one of the two writeback
buffers. Without them it returns to the queue, and a writeback buffer waits on the memory's write response, so
no bound in cycles follows from the slice alone. The measured cost of a miss ahead is far below the bound, because
a fill operation books no macro cycle and so frees the cycles that the other buffer's fill write needs.
