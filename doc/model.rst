Reference model
===============

The reference model in ``model/`` is a bit-accurate Python description of
Malambo-UNB as seen at its pins. It follows the arithmetic of the specification
step by step in integers: the channelizer, the spectrogram ring, the search with
its candidate list and history, the demodulator with its CORDIC, the Viterbi
decoder and CRC, and the host and chip packets. A telegram generator beside it
turns a payload into 12-bit samples, so the same code gives the testbench cases,
the unit-test vectors and the studies below. It needs Python 3 and numpy.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/make_cases.py``
     - writes every case in ``tests/cases`` (about 10 s)
   * - ``python3 model/test_model.py``
     - self-test of the model and of the generated cases (about 2 s)
   * - ``python3 model/malambo_model.py tests/cases/<case>``
     - replays one case from its own files and compares with ``expect.hex``
   * - ``python3 model/studies.py --trials 100``
     - the study tables of this page (about 4 minutes on 4 cores)

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``channelizer.py``
     - window, bit-reversed store, radix-2 FFT with the specified twiddles and
       rounding, bin mapping, shift and saturation, bank word packing
   * - ``ring.py``
     - the 8 banks of 2048 words, column pointer and column write
   * - ``patterns.py``
     - pattern memory layout and the 32 hopping patterns of the cases
   * - ``search.py``
     - lane arithmetic for every candidate of an anchor, candidate list,
       history and ready rule
   * - ``demodulator.py``
     - CORDIC vectoring and rotation, frequency, phase and soft bits
   * - ``viterbi.py``
     - encoder, decoder with 10-bit modulo metrics, CRC-16
   * - ``packets.py``
     - host and chip packets in both directions
   * - ``malambo_model.py``
     - ``Chip``, the transaction-level model that takes host bytes and samples
       and gives chip packets, and the case replay
   * - ``telegram.py``
     - payload to samples: CRC, code, interleaving, pilots, tone, noise
   * - ``make_cases.py``, ``studies.py``, ``test_model.py``
     - cases, studies and self-test

``Chip`` finishes every search, detection and decode that a host packet or a
column starts before it takes the next event. The cases are paced by their
steps so that the chip does the same.

Choices the model makes
-----------------------

Where the specification leaves a choice, the model takes the one below. The
case generator replays every case with LANES 4, 6 and 8, with both lane orders
and with both tie rules of the decoder, and keeps a case only if its expected
packets stay the same.

.. list-table::
   :header-rows: 1

   * - Subject
     - Model
   * - detections that end in one cycle
     - offered to the list in ascending offset order
   * - full list, several lowest entries with equal score
     - the first of them in list order is replaced (no case meets this)
   * - ready entries
     - taken by the demodulator at the end of the search that made them ready,
       in list order, into the history
   * - Viterbi start
     - state 0 is forced, which is the same as holding every decision at the
       predecessor whose oldest bit is 0 during the first 6 steps
   * - Viterbi ties
     - the predecessor whose oldest bit is 0 wins
   * - packet with several faults
     - check error first, then unknown type, then length
   * - fields wider than their use
     - masked, so column 0x0805 is column 5 and bank 9 is bank 1 (no case uses
       a bank above 7)

A 10-bit modulo decoder cannot force state 0 by an initial penalty alone. The
penalty would need to exceed 270 to win in every case, and stay below 242 so that
the first comparisons are still exact modulo 1024. Forcing the first 6 decisions
does both.

Telegram generator
------------------

A telegram is built as in the interface document: 216 payload bits, the CRC and
8 zero bits are encoded, code bit 24m + k goes to data symbol m of burst k, and
symbol n carries (1 - 2a) i^n. Each symbol is held for the 64 samples of a column
(rectangular pulses). Burst k is a tone at its bin centre plus a sub-bin offset
d, turning 2 pi d per column with continuous phase. Complex Gaussian noise is
added and the sum is rounded and limited to 12 bits.

Es/N0 is 64 A^2 / (2 sigma^2) for a tone of amplitude A and noise of standard
deviation sigma per component. After the Hann window a bin sees 1.76 dB less. The
cases and studies use sigma = 128 LSB, which gives a bin noise of 2.45 LSB per
component at ``fft_shift`` 8.

Settings for the testbench
--------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Reason
   * - ``threshold``
     - 2000
     - about twice the largest noise score over 196,608 candidates (1,037), and
       below the lowest telegram score at 6 dB (2,632)
   * - ``fft_shift``
     - 8
     - works for input noise from about 64 to 512 LSB per component
   * - ``freq_shift``
     - 1
     - within the spread of the best setting (0) and about 1.3 dB better than 3
   * - ``pilot_position``
     - 15
     - pilots in the middle of the burst keep the data within 20 symbols of them
   * - ``pilot_bits``
     - 0x30
     - pilot ratios form the Barker sequence of length 5, so a telegram one
       column off scores about a third of its peak

The cases use 8 dB Es/N0 unless they say otherwise.

Studies
-------

Score against sub-bin offset (R1)
  The chip's differential correlation keeps its score over the whole range of d,
  while a coherent six-pilot sum on the same spectrogram vanishes at d = 1/6, 1/3
  and 1/2. The loss of the differential score at d = 0.5 is the scalloping of the
  Hann window. Mean of 10 telegrams per point, in percent of the score at d = 0,
  made by ``python3 model/studies.py --trials 100 --only r1``.

  =======  ==================  ==============  ==================  ==============
  d (bin)  differential,       coherent,       differential,       coherent,
           no noise            no noise        8 dB                8 dB
  =======  ==================  ==============  ==================  ==============
  0        100                 100             100                 100
  1/12     116                 65              103                 65
  1/6      105                 2               105                 17
  1/4      91                  22              92                  28
  1/3      100                 4               91                  17
  5/12     93                  15              88                  21
  1/2      77                  2               73                  18
  =======  ==================  ==============  ==================  ==============

Soft-bit errors and decoding (R2)
  Raw soft-bit error rate of the burst's own five pairs alone and combined with
  the telegram-wide sum at ``freq_shift`` 1, with the decoded CRC pass rate, over
  100 telegrams per point at random sub-bin offsets, made by
  ``python3 model/studies.py --trials 100 --only r2``. The own pairs alone cannot
  carry a telegram below 12 dB.

  ==========  =========  ========  ===========  ===========  ======  ======
  Es/N0 (dB)  own pairs  combined  CRC pass,    CRC pass,    lowest  mean
                                   own          combined     score   score
  ==========  =========  ========  ===========  ===========  ======  ======
  0           0.482      0.365     0.00         0.06         878     1218
  2           0.465      0.280     0.00         0.30         1240    1643
  4           0.426      0.128     0.00         0.67         1782    2503
  6           0.362      0.054     0.00         0.88         2632    3848
  8           0.271      0.012     0.00         0.98         4523    5987
  10          0.161      0.001     0.14         1.00         7121    9442
  12          0.089      0.000     0.61         1.00         11182   15053
  ==========  =========  ========  ===========  ===========  ======  ======

Choice of ``freq_shift``
  Soft-bit error rate and CRC pass rate for each ``freq_shift``, without and with
  a linear frequency drift of 0.02 bin across the telegram, over 100 telegrams,
  made by ``python3 model/studies.py --trials 100 --only shift``. Setting 3
  loses about 1.3 dB against 0 or 1. Even with drift the telegram-wide sum
  should dominate.

  ==========  =====  =============  =============  =============  =============  =============
  Es/N0 (dB)  drift  shift 0        shift 1        shift 2        shift 3        shift 4
  ==========  =====  =============  =============  =============  =============  =============
  4           0      0.135 / 0.62   0.141 / 0.57   0.161 / 0.50   0.207 / 0.15   0.279 / 0.00
  6           0      0.041 / 0.93   0.044 / 0.92   0.054 / 0.89   0.086 / 0.75   0.150 / 0.27
  4           0.02   0.151 / 0.55   0.154 / 0.54   0.168 / 0.41   0.211 / 0.08   0.278 / 0.00
  6           0.02   0.072 / 0.83   0.074 / 0.83   0.081 / 0.80   0.107 / 0.63   0.162 / 0.20
  ==========  =====  =============  =============  =============  =============  =============

Noise-only scores
  Every candidate at 32 anchors of 8 rings filled with channelized noise, made by
  ``python3 model/studies.py --only noise``.

  ==========  ====  ===  =============  =======
  candidates  mean  std  99.9th pct.    largest
  ==========  ====  ===  =============  =======
  196,608     609   83   898            1,037
  ==========  ====  ===  =============  =======

Scores at neighbouring anchors
  The best score of the telegram's own pattern at anchors next to its own, over
  50 telegrams at 8 dB, made by ``python3 model/studies.py --trials 100 --only
  side``. Consecutive MSK symbols always turn by a quarter turn, so a misaligned
  pilot window still gives an odd number of pair terms of full size, and the
  score stays at 35% to 50% of the peak for every shift within the burst. Note
  that only shifts of one column are neighbours of the list, so a telegram more
  than about 4 dB above the threshold also gives detections at anchors 2 to 16
  columns away, which are decoded with a bad CRC.

  ============  ==========  =======
  anchor shift  mean score  largest
  ============  ==========  =======
  -8            3096        3809
  -2            2662        3289
  -1            2239        2944
  0             6513        7583
  +1            2252        2850
  +2            2678        3611
  +8            3016        3818
  ============  ==========  =======

Symbol timing
  CRC pass rate of telegrams that start late against the column grid, taking the
  better of the two anchors, over 50 telegrams, made by ``python3
  model/studies.py --trials 100 --only timing``. A column that holds parts of two
  symbols spreads its energy over two bins and biases the pilot phase, so
  telegrams more than about a quarter symbol off the grid are mostly lost.

  =================  ====  =====
  late by (samples)  8 dB  12 dB
  =================  ====  =====
  0                  0.98  1.00
  8                  1.00  1.00
  16                 0.92  1.00
  24                 0.40  0.64
  32                 0.00  0.08
  =================  ====  =====

Input level
  Soft-bit error and CRC pass rate at 6 dB against the input noise level at
  ``fft_shift`` 8, over 50 telegrams, made by ``python3 model/studies.py
  --trials 100 --only level``. Below about 1 LSB of bin noise the 5-bit
  quantization dominates. Above it the saturation at -16 and 15 costs little.

  ====================  ======================  ===============  ========
  noise sigma (LSB)     bin noise sigma (LSB)   soft-bit errors  CRC pass
  ====================  ======================  ===============  ========
  32                    0.61                    0.296            0.24
  64                    1.22                    0.077            0.80
  128                   2.45                    0.052            0.90
  256                   4.90                    0.045            0.90
  512                   9.80                    0.040            0.94
  ====================  ======================  ===============  ========
