Operand width of the solve engine
=================================

The reference model's own test (``make model``) scores eight channels of 90
TX FFE candidates each and compares the fixed-point MMSE with a
double-precision solve of the same equations. With the first formats of the
specification, 18-bit multiplier operands (16 fraction bits) and 18-bit pivot
mantissas, 12 of its 61 checks failed:

The worst channels were 0 and 5, both at a noise ratio of 2^-12, with 0.734
and 0.809 dB of error and 62 and 33 pairs of candidates in the wrong order.

The error comes from the operands, not from the structure of the solve: on a
delta channel at a noise ratio of 2^-12 the exact MMSE is 2.519e-4 and the
18-bit format gives 2.742e-4. Rounding instead of truncating left 0.53 dB,
and a wider reciprocal alone 0.77 dB.

.. list-table::
   :header-rows: 1

   * - Operands and mantissa
     - Worst error (dB)
     - Pairs out of order
   * - 18 bits
     - 0.809
     - 165
   * - 22 bits
     - 0.050
     - 0
   * - 23 bits
     - 0.030
     - 0
   * - 24 bits
     - 0.018
     - 0

We took 24 bits, which keeps the worst error well inside half of the 0.1 dB
ranking margin. After the change the model test passes 61 of 61, and its six
known answers agree with a separate integer implementation of the
specification's pseudo-code. The cost shows in the engine's size (see First
synthesis and the engine count).
