Arithmetic
==========

This section defines every value that the engine computes for a pair, exactly, so that the reference model and the RTL agree bit for bit. Every value is an integer. A real value is written as its integer times a power of two.

Notation
--------

- rne(x, k), for k > 0, is x / 2^k rounded to the nearest integer, with ties to the even integer. For k <= 0 it is x · 2^-k, exact.
- satW(x) limits x to the W-bit two's complement range [−2^(W−1), 2^(W−1) − 1]. If x was outside, the pair's SAT flag is set.
- bits(v), for v >= 0, is the number of bits needed to write v (bits(0) = 0, bits(1) = 1, bits(5) = 3).
- ones(x) is x for x >= 0 and −x − 1 for x < 0 (the magnitude that a leading-one detector sees).
- A symmetric matrix is held as six terms in the order 00, 01, 02, 11, 12, 22.

Inputs
------

.. list-table::
   :header-rows: 1

   * - value
     - source
     - width
     - real value
   * - p (x, y, z)
     - pair word
     - 18
     - p mm
   * - Cs (six terms)
     - pair word
     - 18
     - Cs · 2^-16
   * - pm (x, y, z)
     - map record
     - 18
     - pm mm
   * - Cm (six terms)
     - map record
     - 18
     - Cm · 2^-16
   * - R (nine terms, row major)
     - active pose
     - 18
     - R · 2^-16
   * - t (three terms)
     - active pose
     - 18
     - t mm

The unit of a covariance is that of 1.0 in its 16-fraction-bit format. The integrator chooses it (m² is usual), and the scale of M, u, H, g and d² follows from it.

Transform
---------

- q_i = sat18(rne(Σ_j R_ij p_j + t_i · 2^16, 16)), in mm.
- r_i = sat18(pm_i − q_i), in mm.
- A_ij = sat18(rne(Σ_k R_ik Cs_kj, 17)), with 15 fraction bits.
- C'_ij = sat20(rne(Σ_k A_ik R_jk, 15)), with 16 fraction bits, for the six terms ij of the upper triangle.
- S_ij = C'_ij + Cm_ij, 21 bits, with 16 fraction bits.

Inverse
-------

S is normalized so that its largest term fills an 18-bit mantissa.

- v = OR over the six terms of ones(S_ij), and eS = 17 − bits(v), which lies in −3 to 17.
- Sn_ij = sat18(rne(S_ij, −eS)). For eS >= 0 this is an exact left shift.

The cofactors of Sn, each the difference of two products, are kept unrounded as 36-bit values c:

- c00 = Sn11 Sn22 − Sn12², c01 = Sn02 Sn12 − Sn01 Sn22, c02 = Sn01 Sn12 − Sn02 Sn11
- c11 = Sn00 Sn22 − Sn02², c12 = Sn01 Sn02 − Sn00 Sn12, c22 = Sn00 Sn11 − Sn01²

They are normalized together.

- v = OR over the six of ones(c_ij), and eC = max(bits(v) − 17, 0), which lies in 0 to 18.
- Cn_ij = sat18(rne(c_ij, eC)).

The determinant and the positive-definite test:

- det = Sn00 Cn00 + Sn01 Cn01 + Sn02 Cn02, 37 bits, unrounded.
- bound = \|Sn00\| + \|Sn01\| + \|Sn02\| if eC > 0, else 0, where the term of a Cn0j that saturated counts twice.
- The pair is positive definite (PD) if Sn00 > 0, c22 > 0 and 2 · det > bound. Otherwise its NPD flag is set.

The bound is the largest error that the rounding of Cn can put into det, so a PD pair's Sn is positive definite. Rounding alone is off by at most half a unit, but a Cn0j that rounds up to 2^17 and saturates is off by up to one unit, which is why its term counts twice. Note that c22, the second leading minor, is tested before rounding. A pair that is not PD gives d² = 0 and adds nothing, and the values below are then not used.

For a PD pair the determinant is normalized and inverted.

- b = bits(det), and dm = rne(det, b − 17), so dm lies in 2^16 to 2^17 and eD = b − 17. If the rounding gives dm = 2^17, then dm = 2^16 and eD = b − 16.
- The seed index is i = bits [15:9] of dm, and y0 = round(2^24 / (257 + 2i)). The 128 seeds lie in 32,832 to 65,281, and no quotient is a tie.
- e = dm · y0, and w = rne(2^33 − e, 16).
- y1 = rne(y0 · w, 16). This is 2^32 / dm to within a few units.
- Mn_ij = sat18(rne(Cn_ij · y1, 16)). Because y1 is at most 65,535, Mn never saturates.
- The pair exponent is E = eS − eD, and M = Mn · 2^E is the inverse of S in the inverse covariance unit.

Normal equations
----------------

- u_raw_i = Σ_j Mn_ij r_j, 37 bits. v = OR over the three of ones(u_raw_i), eU = max(bits(v) − 17, 0), and un_i = sat18(rne(u_raw_i, eU)). Then u = M r = un · 2^(E + eU).
- d_raw = Σ_i r_i un_i, 37 bits, so that d² = d_raw · 2^(E + eU).
- B_raw = Mn [q]×, 36 bits, with [q]× = [[0, −q2, q1], [q2, 0, −q0], [−q1, q0, 0]], so that B_raw_i0 = Mn_i1 q2 − Mn_i2 q1, B_raw_i1 = Mn_i2 q0 − Mn_i0 q2 and B_raw_i2 = Mn_i0 q1 − Mn_i1 q0. v = OR over the nine of ones(B_raw_ij), eB = max(bits(v) − 17, 0), and Bn_ij = sat18(rne(B_raw_ij, eB)). Then M [q]× = Bn · 2^(E + eB).
- Q = [q]×ᵀ Bn, 36 bits, for the six terms of the upper triangle: Q_0j = q2 Bn_1j − q1 Bn_2j, Q_1j = q0 Bn_2j − q2 Bn_0j and Q_2j = q1 Bn_0j − q0 Bn_1j.
- G = [q]×ᵀ un, 36 bits: G_0 = q2 un_1 − q1 un_2, G_1 = q0 un_2 − q2 un_0 and G_2 = q1 un_0 − q0 un_1.

With J = [[q]×, −I], H = Jᵀ M J and g = Jᵀ M r. H has the blocks [[q]×ᵀ M [q]×, −(M [q]×)ᵀ], [−M [q]×, M]], and g = [[q]×ᵀ u, −u].

Accumulation
------------

Each of the 28 terms is a mantissa m with a scale exponent s. It is aligned to its sum's fixed binary point F, as a = sat48(rne(m, −(s + F))), and a pair that is PD and not drained adds a to its 64-bit sum. A 48-bit term can be added 65,536 times without overflowing the sum.

.. list-table::
   :header-rows: 1

   * - sums
     - terms
     - mantissa m
     - exponent s
     - F
   * - 0, 1, 2, 6, 7, 11
     - H00, H01, H02, H11, H12, H22
     - Q_00, Q_01, Q_02, Q_11, Q_12, Q_22
     - E + eB
     - 0
   * - 3, 4, 5, 8, 9, 10, 12, 13, 14
     - H03, H04, H05, H13, H14, H15, H23, H24, H25
     - −Bn_ji for H_i,3+j
     - E + eB
     - 8
   * - 15 to 20
     - H33, H34, H35, H44, H45, H55
     - Mn_00, Mn_01, Mn_02, Mn_11, Mn_12, Mn_22
     - E
     - 16
   * - 21, 22, 23
     - g0, g1, g2
     - G_0, G_1, G_2
     - E + eU
     - 4
   * - 24, 25, 26
     - g3, g4, g5
     - −un_0, −un_1, −un_2
     - E + eU
     - 8
   * - 27
     - d²
     - d_raw
     - E + eU
     - 8

The residual's d² is max(0, min(rne(d_raw, −(E + eU + 8)), 2^40 − 1)), with SAT set if the upper limit was applied. A PD pair that is not drained has d² and the flags so computed. For a pair that is not PD, d² is 0, and SAT reports only the saturations of q, r, A, C', Sn and Cn. A drained pair has d² = 0 and no NPD or SAT flag.

Products
--------

Every product above has two operands of at most 18 bits, signed, and runs on the pool of 18x18 multipliers. The 125 products are 23 dot products of three terms (q, A, C', det, u_raw, d_raw), 24 of two (the cofactors, B_raw, Q, G) and 8 single products (e, y1 and the six of Mn). Additions of t, Cm and the constant 2^33, the normalizations, the seed table and the alignment need no multiplier.
