One-frame rates on the mended arbitration (r74)
===============================================

Run r74 measures the one-frame workloads of review case S3 on the RTL of
commit 18c70e7, to give lower bounds that hold for each workload. A copy of
the bench, not kept in the repository, added a run built like one_frame:
every E-CID has rate 0xFFFF, burst 255 and quantum field 0 and one 64-byte
frame queued at a time, the answer latency is fixed for all links (1 or 5
cycles), and after 400 cycles of settling seven windows of 3,000 cycles are
measured. The links carry:

- link 0: one E-CID at a random offset in each of the 64 leaf words,
- link 1: the 32 E-CIDs of one random leaf word,
- link 2: two E-CIDs at random offsets in each of 32 leaf words (words 2k or
  2k+1, as in one_frame),
- link 3: two E-CIDs at random offsets in each of the 64 leaf words (128
  E-CIDs).

Seeds 1 to 6 at both periods and both latencies made 24 runs, all ending
without a bench failure. Each cell below covers 42 windows.

.. list-table:: Frames per cycle, lowest window and median
   :header-rows: 1

   * - Link
     - Latency
     - 1.111 ns
     - 1.0667 ns
   * - 0
     - 1
     - 0.5327, 0.5337
     - 0.5327, 0.5337
   * - 0
     - 5
     - 0.5197, 0.5200
     - 0.5193, 0.5203
   * - 1
     - 1
     - 1.0000, 1.0000
     - 1.0000, 1.0000
   * - 1
     - 5
     - 0.9997, 1.0000
     - 0.9997, 1.0000
   * - 2
     - 1
     - 0.9977, 0.9990
     - 0.9970, 0.9990
   * - 2
     - 5
     - 0.9953, 0.9988
     - 0.9957, 0.9985
   * - 3
     - 1
     - 0.9973, 0.9990
     - 0.9960, 0.9990
   * - 3
     - 5
     - 0.9960, 0.9987
     - 0.9937, 0.9983

Within each seed the seven windows differ by at most 0.0047. The documents
give the bounds 0.515 (one E-CID in each leaf word, 0.530 with answers after
1 cycle), 0.990 (two in each of 32 words, and two in each of 64) and 0.995
(the 32 E-CIDs of one word). One E-CID in each leaf word stays a listed miss,
because each of its frames needs two leaf writes on one write port.

The same 24 runs on commit 0c93fc3, whose guess of the head is a register,
gave every window exactly as on commit 18c70e7. The same workloads were not
measured in this way on earlier RTL.
