Classifier hash
===============

The classifier holds its entries in four ways of 256 entries, one
``fakeram_256x64`` each, and in an overflow table of 40 entries in registers.
Each way has its own 8-bit index, so a key can sit in one of four places, one
in each way.
Software moves entries between ways to make room, and puts a key in the
overflow table only when no chain of moves frees one of its places.
With this, 1,024 random keys were installed in every one of 10,000 trials,
so the block guarantees 1,024 flows.

Index folds
-----------

The 61-bit key, given under Classification key in the interface
specification, is cut into its low byte and seven chunks of eight bits.

.. list-table:: Key chunks
   :header-rows: 1

   * - Chunk
     - Key bits
     - Contents
   * - low byte
     - ``key[7:0]``
     - MAC address byte 5
   * - ``c0``
     - ``key[15:8]``
     - MAC address byte 4
   * - ``c1``
     - ``key[23:16]``
     - MAC address byte 3
   * - ``c2``
     - ``key[31:24]``
     - MAC address byte 2
   * - ``c3``
     - ``key[39:32]``
     - MAC address byte 1
   * - ``c4``
     - ``key[47:40]``
     - MAC address byte 0
   * - ``c5``
     - ``key[55:48]``
     - VLAN ID bits 7 to 0
   * - ``c6``
     - ``{3'b000, key[60:56]}``
     - tagged flag and VLAN ID bits 11 to 8

The index of way ``w`` is

.. code-block:: text

   index[w] = key[7:0] ^ rotl(c0, R[w][0]) ^ rotl(c1, R[w][1]) ^ ... ^ rotl(c4, R[w][4])
            ^ rev(c5) ^ c6 ^ (w > 0 ? c[w-1] >> 1 : 0)

where ``rotl(x, n)`` rotates an 8-bit value left by ``n`` bits and ``rev(x)``
reverses its bit order (bit 0 to bit 7).
``c5`` and ``c6`` are taken alike in every way, so their rotation is 0.

.. list-table:: Left rotation R[w][j]
   :header-rows: 1

   * - Way
     - ``c0``
     - ``c1``
     - ``c2``
     - ``c3``
     - ``c4``
     - ``c5`` (reversed)
     - ``c6``
     - Shifted chunk
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - none
   * - 1
     - 0
     - 1
     - 2
     - 3
     - 5
     - 0
     - 0
     - ``c0 >> 1``
   * - 2
     - 0
     - 3
     - 6
     - 1
     - 2
     - 0
     - 0
     - ``c1 >> 1``
   * - 3
     - 0
     - 5
     - 2
     - 7
     - 7
     - 0
     - 0
     - ``c2 >> 1``

Bit ``b`` of an index is thus the XOR of eight key bits, or nine in ways 1 to
3 for ``b`` from 0 to 6, so the four folds take about 230 two-input XOR gates
and no other logic.

As an example, the tagged key with MAC address 00:1A:2B:3C:4D:5E and VLAN ID
100 is ``0x1064_001A_2B3C_4D5E``, and its indices in ways 0 to 3 are 0x28,
0x07, 0x24 and 0x16.
The key ``0x1F0E_D2C3_B4A5_9687``, which has no zero chunk, gives 0x7E, 0xE8,
0xE0 and 0xCA.

The folds were chosen for two properties, which the model's tests check.

* The 32 index bits of the four ways are linearly independent functions of
  the key. For random keys the four indices are then uniform and independent,
  which is the case the capacity trial measures. Rotations alone cannot give
  this, because any bit permutation keeps the parity of a chunk, and the four
  indices of every key would then have equal parity. The shifted chunk breaks
  that.
* Keys that differ only in the low bits of the MAC address and of the VLAN ID
  get indices that differ in every way, because ``c0`` is not rotated and
  ``c5`` is reversed. Such keys are partitioned alike in all four ways, so
  each group of four keys that share an index finds its four places.

Entries and lookup
------------------

A way entry holds ``{valid, key[60:8], flow[9:0]}``.
The low byte is not stored, because the index and ``key[60:8]`` give it back.
A lookup reads the entry at each way's index and compares its key remainder,
and compares the full key with every valid overflow entry.
An overflow entry holds ``{valid, key[60:0], flow[9:0]}``.

A key may match in two places for a short time while software moves it.
Both places then hold the same flow number, so the order in which the matches
are taken does not change the result.

Insertion
---------

Software keeps a copy of the table and installs a key as follows.
Each move is one ring write of a way entry.

1. If the key is already in a way or in the overflow table, write the new
   flow number in place.
2. If one of its four places is empty, write the key there (the lowest way
   first).
3. Otherwise search breadth first for the shortest chain of moves that ends
   in an empty place, where each key in the chain moves to one of its other
   three places. The chain has at most 8 moves.
4. Carry out the chain from its free end: write the last key of the chain into
   the empty place, then the key before it into the place just left, and so
   on, and write the new key last. Every key is written to its new place
   before its old place is overwritten, so lookups find it throughout.
5. If no chain of 8 moves or fewer exists, write the key into a free overflow
   entry. If the overflow table is full, the install fails and software
   reports it.

To delete a key, write its entry invalid, then try steps 2 to 4 for each key
in the overflow table, and clear an overflow entry only after its key has
been written into a way.

In 1,000 trials a bound of 8 moves needed exactly as many overflow entries as
an unbounded search, which finds a maximum matching of keys to places.

Capacity
--------

The trial installs 1,024 distinct random 61-bit keys into an empty table by
the procedure above, counts the overflow entries used, and records how many
keys were in when the overflow first grew past each size.
It then looks every key up again and counts any that return the wrong flow.

.. list-table:: 10,000 trials of 1,024 random keys, seed 2026
   :header-rows: 1

   * - Overflow entries
     - Flows installed in every trial
     - Trials that needed more entries
   * - 0
     - 980
     - 10,000
   * - 16
     - 999
     - 8,653
   * - 24
     - 1,008
     - 2,241
   * - 32
     - 1,016
     - 55
   * - 36
     - 1,020
     - 7
   * - 40
     - 1,024
     - 0

The overflow table used 21.2 entries on average and 40 in the worst trial,
and no key was lost.
With 40 overflow entries, 1,024 random keys were installed in every one of
the 10,000 trials, so the specification's guaranteed number of flows is 1,024
for keys that behave as random.
Note that the worst trial used all 40 entries, so a rare set of 1,024 keys
may still need one more, and the install then reports a failure.
The overflow table holds 40 x 72 = 2,880 register bits.

Structured key sets were installed as well, since real MAC addresses come in
runs from one vendor.

.. list-table:: Structured sets of 1,024 keys
   :header-rows: 1

   * - Keys
     - Overflow entries used
   * - sequential MAC addresses
     - 0
   * - MAC addresses 16 apart
     - 0
   * - one MAC address, VLAN IDs 1 to 1,024
     - 1
   * - 4, 16, 32, 64 or 128 sequential MAC addresses, each with every one of 256, 64, 32, 16 or 8 sequential VLAN IDs
     - 0
   * - one vendor prefix, random device part
     - 19

Note that no linear fold suits every key set.
A key set whose varying bits the folds map onto fewer than eight index bits in
every way can still overflow, and the install then reports a failure.

Reproducing the results
-----------------------

The trial is ``model/classifier_trial.py``, which uses the table of the
reference model (``model/dpe/classifier.py``).
Run it from the repository's root:

.. code-block:: console

   $ python3 model/classifier_trial.py --trials 10000 --seed 2026
   $ python3 model/classifier_trial.py --patterns

The first command takes about eight minutes on two cores, prints its progress
every 100 trials, and exits with 1 if any key was lost.
``tests/model/test_classifier.py`` runs 20 trials and checks the folds against
their bit equation and the example above.
