Estimator word lengths
======================

Each connection keeps two estimates in its 32-bit entry, the reuse distance R and the traffic rate T.
Both are first-order recursive filters, ``y[n] = y[n-1] + a (x[n] - y[n-1])``, updated once per lookup of the connection and held as 8-bit unsigned numbers.
The gains, formats and update equations are fixed in the Estimator filters section of the interface specification.
This note derives them with the bit-true method of the paper "Bit-true modelling and hardware implementation of digital filters".
The bit-true model is ``model/cre_model.py`` (``reuse_step`` and ``traffic_step``), and the testbench compares every estimate row of the block against it after the ``bittrue`` case.

Quantization of coefficient
---------------------------

The paper chooses the coefficient word length by comparing the quantized and ideal responses, because a quantized coefficient moves the poles.
We avoid that step by choosing power-of-two gains, a = 1/4 for R and a = 1/8 for T.
They are exact in binary, so the multiplier is an arithmetic shift and the poles sit exactly at 3/4 and 7/8.
The time constants are 3.5 and 7.5 updates.
The bit-true filter then differs from the ideal one only by the rounding of each update.

Intermediate word-length determination
--------------------------------------

We use the safe scaling of the paper, which sizes each node from the sum of the absolute impulse response from the input to that node.

- State. The response from x to y is ``a (1 - a)^n``, whose absolute sum is 1, so the state never leaves the input range.
  R stays within 0 to 248 and T within 0 to 254, and 8 unsigned bits hold both with no growth.
- Difference. The response from x to ``x[n] - y[n-1]`` is ``δ[n] - a (1 - a)^(n-1)``, whose absolute sum is 2.
  With an 8-bit input this needs one bit more than the input plus the sign, 10 bits in all.
  The exhaustive check in ``model/test_model.py`` finds the difference, including the rounding constant, between -253 and 258 over every state and input.
  The top value occurs in T (254 - 0 + 4), so 9 signed bits would overflow and 10 are required.
- Sum. The adder adds the shifted difference to the 8-bit state in 10 bits and saturates the result to 0 to 255.
  The same exhaustive check shows that the sum stays within 0 to 255 for all 256 states, including R above 248, which only an indirect write can produce.
  The saturation therefore never acts in this design. We keep it as the hardware section requires, because it holds the bound if a gain or a format changes later.

Precision adjustment
--------------------

The paper multiplies the quantized input by a gain G = 2^n and carries the n extra bits through the filter, so that rounding inside the filter costs less output SNR.
Our inputs are integers. The distance d is saturated at 31 epochs (5 bits) and the length at 127 units of 64 bytes (7 bits).
With 8 bits per estimate in the entry, this leaves n = 3 for R (Q5.3) and n = 1 for T (Q7.1).

Because the inputs carry no quantization noise of their own, the output SNR does not level off as it does for the paper's sampled signals.
Each extra bit gains 4 to 9 dB in the study below, and the 8-bit field sets the limit.

Rounding and saturation
-----------------------

As in the paper's Fully Combinational Implementation, we round to nearest and saturate at the adder.
Half an LSB of the shifted result (2 for a = 1/4, 4 for a = 1/8) is added before the arithmetic shift, so halves round upward.
Round-to-nearest leaves a dead band, in which the update rounds to zero and the state stops moving.
For a constant input x, R settles between x - 1/8 and x + 1/4 epochs and T between x - 1.5 and x + 2 length units.
Because the band is asymmetric and halves round upward, the mean error is slightly positive.

Numeric study
-------------

We ran ``python3 model/cre_model.py study``, which filters two test sequences of 4,000 samples with the bit-true and the floating-point filter.
Each sequence holds a random level for 4 to 63 samples and moves it by one count on a quarter of the samples, over 0 to 31 for R and 0 to 127 for T.
Both filters start from the first sample. The SNR is the ratio of the floating-point output power to the power of the difference, as in the Precision Adjustment section of the paper.
The run first checks that the bit-true filter at the chosen formats gives exactly the outputs of ``reuse_step`` and ``traffic_step``.

.. list-table:: Chosen formats against the floating-point filter
   :header-rows: 1

   * - Estimate
     - Format
     - Largest error
     - Mean error
     - Output SNR
   * - R
     - Q5.3
     - 0.249 epochs
     - +0.061 epochs
     - 45.5 dB
   * - T
     - Q7.1
     - 1.845 units
     - +0.221 units
     - 42.3 dB

.. list-table:: Output SNR in dB against extra fractional bits n
   :header-rows: 1

   * - Estimate
     - n = 0
     - 1
     - 2
     - 3
     - 4
   * - R (a = 1/4)
     - 27.4
     - 33.9
     - 38.6
     - 45.5
     - 51.6
   * - T (a = 1/8)
     - 33.4
     - 42.3
     - 50.7
     - 54.6
     - 62.9

The largest errors lie within the dead bands above.
At the chosen formats R gains 18 dB over integer arithmetic, and T gains 9 dB.
The predictor uses only the top five bits of each estimate, so neither error moves a signature by more than one step.
