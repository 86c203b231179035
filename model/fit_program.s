; ==========================================================================
;  fit_program.s    Levenberg-Marquardt fit program of the fit engine
; ==========================================================================

; --------------------------------------------------------------------------
;  Constants
; --------------------------------------------------------------------------

.const ONE              1.0
.const HALF             0.5
.const QUARTER          0.25
.const THREE_HALVES     1.5
.const MAGIC            0x4B400000          ; 1.5 * 2^23, rounds to an integer
.const LOG2E            0x3FB8AA3B
.const RECIPROCAL_SEED  0x7EF311C3
.const ROOT_SEED        0x5F3759DF

; 2^f on [-0.5, 0.5]
.const EXP2_C1          0x3F317218
.const EXP2_C2          0x3E75FDEE
.const EXP2_C3          0x3D63576B
.const EXP2_C4          0x3C1D9662
.const EXP2_C5          0x3AAFA26E
.const EXP2_C6          0x39212C6C

; log2(1 + t) / t on [0, 1)
.const LOG2_P1          0x3FB8A937
.const LOG2_P2          0xBF3873B4
.const LOG2_P3          0x3EF23BEA
.const LOG2_P4          0xBEA6341E
.const LOG2_P5          0x3E450096
.const LOG2_P6          0xBDA01169
.const LOG2_P7          0x3C77DB14

; sin(y) / y and cos(y) on [-pi/4, pi/4]
.const SIN_S3           0xBE2AAAA2
.const SIN_S5           0x3C088390
.const SIN_S7           0xB94C9E50
.const COS_C2           0xBF000000
.const COS_C4           0x3D2AAA9E
.const COS_C6           0xBAB603EB
.const COS_C8           0x37CC8898

; atan(t) / t on [0, 1], in powers of t^2
.const ATAN_A0          0x3F7FFEAE
.const ATAN_A1          0xBEAA51D2
.const ATAN_A2          0x3E465183
.const ATAN_A3          0xBDEEE6C8
.const ATAN_A4          0x3D585D71
.const ATAN_A5          0xBC40D90E

.const HALF_PI          0x3FC90FDB
.const PI               0x40490FDB
.const INVERSE_TWO_PI   0x3E22F983
.const TWO_PI_HIGH      0x40C90FDB
.const TWO_PI_LOW       0xB43BBD2E          ; 2 pi minus TWO_PI_HIGH
.const LN2_SIXTH        0x3DEC9820          ; ln 2 / 6

; Lag numbers and their squares
.for l 2 LAGS-1
.const LAG_{l}          {l}.0
.const SQUARE_{l}       {l*l}.0
.end

; Fit control
.const DECAY_MINIMUM    0.001               ; floor of the initial b
.const LAMBDA_START     0x3C800000          ; 2^-6
.const CONVERGENCE      0x39800000          ; 2^-12 of the saved cost
.const CONVERGENCE_HELD 0x35800000          ; 2^-20 of the saved cost
.const COST_FLOOR       0x31800000          ; 2^-28 of the lag energy

; Result scaling
.const FIELD_SCALE      0x4622F983          ; 2^15 / pi
.const SNR_SCALE        256.0
.const SIGNED_MAXIMUM   32767.0
.const SIGNED_MINIMUM   -32768.0
.const UNSIGNED_MAXIMUM 65535.0

; --------------------------------------------------------------------------
;  Registers kept across blocks
; --------------------------------------------------------------------------

.reg trial_a trial_b trial_w
.reg saved_p0 saved_p2 saved_p4 saved_g1 saved_g2 saved_g3
.reg cost_floor

; --------------------------------------------------------------------------
;  Macros
; --------------------------------------------------------------------------

.macro reciprocal result x
        isub    reciprocal_y, {x}, RECIPROCAL_SEED
        fma.np  reciprocal_error, {x}, reciprocal_y, ONE
        fma     reciprocal_y, reciprocal_y, reciprocal_error, reciprocal_y
        fma.np  reciprocal_error, {x}, reciprocal_y, ONE
        fma     reciprocal_y, reciprocal_y, reciprocal_error, reciprocal_y
        fma.np  reciprocal_error, {x}, reciprocal_y, ONE
        fma     {result}, reciprocal_y, reciprocal_error, reciprocal_y
.endm

.macro root result x
        isub.half root_y, {x}, ROOT_SEED
        mul     root_half, {x}, HALF
.for k 1 3
        mul     root_square, root_y, root_y
        fma.np  root_factor, root_half, root_square, THREE_HALVES
        mul     root_y, root_y, root_factor
.end
        mul     {result}, {x}, root_y
.endm

.macro exp2 result x
        add     exp2_shifted, {x}, MAGIC
        sub     exp2_integer, exp2_shifted, MAGIC
        sub     exp2_fraction, {x}, exp2_integer
        fma     exp2_polynomial, exp2_fraction, EXP2_C6, EXP2_C5
        fma     exp2_polynomial, exp2_polynomial, exp2_fraction, EXP2_C4
        fma     exp2_polynomial, exp2_polynomial, exp2_fraction, EXP2_C3
        fma     exp2_polynomial, exp2_polynomial, exp2_fraction, EXP2_C2
        fma     exp2_polynomial, exp2_polynomial, exp2_fraction, EXP2_C1
        fma     exp2_polynomial, exp2_polynomial, exp2_fraction, ONE
        scl     {result}, exp2_polynomial, exp2_shifted
.endm

.macro log2 result x
        gexp    log2_exponent, {x}
        gman    log2_mantissa, {x}
        sub     log2_fraction, log2_mantissa, ONE
        fma     log2_polynomial, log2_fraction, LOG2_P7, LOG2_P6
        fma     log2_polynomial, log2_polynomial, log2_fraction, LOG2_P5
        fma     log2_polynomial, log2_polynomial, log2_fraction, LOG2_P4
        fma     log2_polynomial, log2_polynomial, log2_fraction, LOG2_P3
        fma     log2_polynomial, log2_polynomial, log2_fraction, LOG2_P2
        fma     log2_polynomial, log2_polynomial, log2_fraction, LOG2_P1
        fma     {result}, log2_polynomial, log2_fraction, log2_exponent
.endm

; w reduced to [-pi, pi] by the nearest multiple of 2 pi
.macro wrap result w
        fma     wrap_shifted, {w}, INVERSE_TWO_PI, MAGIC
        sub     wrap_turns, wrap_shifted, MAGIC
        fma.np  wrap_high, wrap_turns, TWO_PI_HIGH, {w}
        fma.np  {result}, wrap_turns, TWO_PI_LOW, wrap_high
.endm

; Model at (amplitude, decay, frequency) against the lag words.
; Sums over lags l: p0 = E^2, p2 = l^2 E^2, p4 = l^4 E^2, g1 = E u,
; g2 = l^2 E u, g3 = l E v and cost = u^2 + v^2, where E = exp(-b l^2)
; and u + jv is the residual turned back by exp(-jwl).
.macro evaluate amplitude decay frequency p0 p2 p4 g1 g2 g3 cost

        ; exp(-b)
        fma.np  model_x, {decay}, LOG2E, ZERO
        exp2    e1, model_x
        mul     q2, e1, e1

        ; cos w and sin w from w / 4, doubled twice
        wrap    rotation_w, {frequency}
        mul     rotation_y, rotation_w, QUARTER
        mul     rotation_y2, rotation_y, rotation_y
        fma     rotation_sin, rotation_y2, SIN_S7, SIN_S5
        fma     rotation_sin, rotation_sin, rotation_y2, SIN_S3
        fma     rotation_sin, rotation_sin, rotation_y2, ONE
        mul     rotation_sin, rotation_sin, rotation_y
        fma     rotation_cos, rotation_y2, COS_C8, COS_C6
        fma     rotation_cos, rotation_cos, rotation_y2, COS_C4
        fma     rotation_cos, rotation_cos, rotation_y2, COS_C2
        fma     rotation_cos, rotation_cos, rotation_y2, ONE
        add     rotation_twice, rotation_sin, rotation_sin
        mul     rotation_sin2, rotation_sin, rotation_sin
        mul     rotation_sin, rotation_twice, rotation_cos
        fma.nc  rotation_cos, rotation_cos, rotation_cos, rotation_sin2
        add     rotation_twice, rotation_sin, rotation_sin
        mul     rotation_sin2, rotation_sin, rotation_sin
        mul     zi1, rotation_twice, rotation_cos
        fma.nc  zr1, rotation_cos, rotation_cos, rotation_sin2

.for l 1 LAGS-1
.if l >= 2
        ; Lag terms by recurrence
        mul     odd{l}, {'e1' if l == 2 else 'odd%d' % (l - 1)}, q2
        mul     e{l}, e{l-1}, odd{l}
        mul     zt{l}, zi{l-1}, zi1
        fma.nc  zr{l}, zr{l-1}, zr1, zt{l}
        mul     zu{l}, zi{l-1}, zr1
        fma     zi{l}, zr{l-1}, zi1, zu{l}
        mul     square_e{l}, e{l}, SQUARE_{l}
        mul     lag_e{l}, e{l}, LAG_{l}
.end

        ; Residual turned back by the model's phase
        ld      {l}
        cvt     dr{l}, re, {l}
        cvt     di{l}, im, {l}
        mul     vt{l}, zi{l}, di{l}
        fma     vr{l}, zr{l}, dr{l}, vt{l}
        mul     vs{l}, zi{l}, dr{l}
        fma.nc  vi{l}, zr{l}, di{l}, vs{l}
        fma.np  ur{l}, {amplitude}, e{l}, vr{l}

        ; Sums
        fma     cost_re, ur{l}, ur{l}, {'ZERO' if l == 1 else 'cost_re'}
        fma     cost_im, vi{l}, vi{l}, {'ZERO' if l == 1 else 'cost_im'}
        fma     {g1}, e{l}, ur{l}, {'ZERO' if l == 1 else g1}
        fma     {g2}, {'e1' if l == 1 else 'square_e%d' % l}, ur{l}, {'ZERO' if l == 1 else g2}
        fma     {g3}, {'e1' if l == 1 else 'lag_e%d' % l}, vi{l}, {'ZERO' if l == 1 else g3}
        fma     {p0}, e{l}, e{l}, {'ZERO' if l == 1 else p0}
        fma     {p2}, {'e1' if l == 1 else 'square_e%d' % l}, e{l}, {'ZERO' if l == 1 else p2}
        fma     {p4}, {'e1' if l == 1 else 'square_e%d' % l}, {'e1' if l == 1 else 'square_e%d' % l}, {'ZERO' if l == 1 else p4}
.end
        add     {cost}, cost_re, cost_im
.endm

; Damped step from the saved point. The 2x2 system for A and b is solved
; in the relative amplitude step, which keeps it within FP32 range.
.macro solve first
        {first} step_amplitude_p2, PA, saved_p2
        add     step_damping, LAMBDA, ONE
        mul     step_damped_p0, saved_p0, step_damping
        mul     step_damped_p4, saved_p4, step_damping
        mul     step_p2_square, saved_p2, saved_p2
        fma.nc  step_det, step_damped_p0, step_damped_p4, step_p2_square
        mul     step_a_det, PA, step_det
        reciprocal step_inverse, step_a_det
        mul     step_product1, saved_p2, saved_g2
        fma.nc  step_numerator_a, step_damped_p4, saved_g1, step_product1
        mul     step_product2, step_damped_p0, saved_g2
        fma.nc  step_numerator_b, saved_p2, saved_g1, step_product2
        mul     step_inverse_det, PA, step_inverse
        fma     TA, step_numerator_a, step_inverse_det, PA
        fma     trial_a, step_numerator_a, step_inverse_det, PA
        fma     TB, step_numerator_b, step_inverse, PB
        fma     trial_b, step_numerator_b, step_inverse, PB
        mul     step_denominator_w, step_amplitude_p2, step_damping
        reciprocal step_inverse_w, step_denominator_w
        fma     TW, saved_g3, step_inverse_w, PW
        fma     trial_w, saved_g3, step_inverse_w, PW
.endm

; --------------------------------------------------------------------------
;  Gate start: lag words, initial estimate and its step
; --------------------------------------------------------------------------

start:
.for l 1 LAGS-1
        ld      {l}
        cvt     xr{l}, re, {l}
        cvt     xi{l}, im, {l}
.end

        ; Lag energy, for the convergence floor
.for l 1 LAGS-1
        fma     energy, xr{l}, xr{l}, {'ZERO' if l == 1 else 'energy'}
        fma     energy, xi{l}, xi{l}, energy
.end
        mul     cost_floor, energy, COST_FLOOR

        ; w from the phase of the sum of R(l + 1) conj(R(l))
.for l 1 LAGS-2
        fma     pair_re, xr{l+1}, xr{l}, {'ZERO' if l == 1 else 'pair_re'}
        fma     pair_re, xi{l+1}, xi{l}, pair_re
        fma     pair_im, xi{l+1}, xr{l}, {'ZERO' if l == 1 else 'pair_im'}
        fma.np  pair_im, xr{l+1}, xi{l}, pair_im
.end
        abs     atan_x, pair_re
        abs     atan_y, pair_im
        cmp     atan_x, atan_y
        sel     atan_numerator, atan_x, atan_y
        sel     atan_denominator, atan_y, atan_x
        reciprocal atan_inverse, atan_denominator
        mul     atan_t, atan_numerator, atan_inverse
        mul     atan_u, atan_t, atan_t
        fma     atan_polynomial, atan_u, ATAN_A5, ATAN_A4
        fma     atan_polynomial, atan_polynomial, atan_u, ATAN_A3
        fma     atan_polynomial, atan_polynomial, atan_u, ATAN_A2
        fma     atan_polynomial, atan_polynomial, atan_u, ATAN_A1
        fma     atan_polynomial, atan_polynomial, atan_u, ATAN_A0
        mul     angle, atan_polynomial, atan_t
        fma.np  angle_other, angle, ONE, HALF_PI
        sel     angle, angle_other, angle
        cmp     pair_re, ZERO
        fma.np  angle_other, angle, ONE, PI
        sel     angle, angle_other, angle
        cmp     pair_im, ZERO
        fma.np  angle_other, angle, ONE, ZERO
        sel     start_w, angle_other, angle

        ; b and A from |R(1)| and |R(2)|
        mul     magnitude1, xi1, xi1
        fma     magnitude1, xr1, xr1, magnitude1
        mul     magnitude2, xi2, xi2
        fma     magnitude2, xr2, xr2, magnitude2
        log2    level1, magnitude1
        log2    level2, magnitude2
        sub     level_difference, level1, level2
        mul     start_b, level_difference, LN2_SIXTH
        cmp     start_b, DECAY_MINIMUM
        sel     start_b, DECAY_MINIMUM, start_b
        mul     level_half, level1, HALF
        fma     level_a, start_b, LOG2E, level_half
        exp2    start_a, level_a

        evaluate start_a, start_b, start_w, saved_p0, saved_p2, saved_p4, saved_g1, saved_g2, saved_g3, SCOST

        mov     SA, start_a
        mov     SB, start_b
        mov     SW, start_w
        mov     LAMBDA, LAMBDA_START
        solve   mul

; --------------------------------------------------------------------------
;  Iteration: trial cost, accept decision, next step
; --------------------------------------------------------------------------

iterate:
        evaluate trial_a, trial_b, trial_w, trial_p0, trial_p2, trial_p4, trial_g1, trial_g2, trial_g3, TCOST

        cmp     TCOST, SCOST
        sel     saved_p0, trial_p0, saved_p0
        sel     saved_p2, trial_p2, saved_p2
        sel     saved_p4, trial_p4, saved_p4
        sel     saved_g1, trial_g1, saved_g1
        sel     saved_g2, trial_g2, saved_g2
        sel     saved_g3, trial_g3, saved_g3

        ; Converged when the trial cost is within a small part of the saved
        ; cost. A rejected trial must come far closer, because a step that
        ; overshoots the minimum can land on an almost equal cost.
        sel     cost_part, CONVERGENCE, CONVERGENCE_HELD
        sub     cost_change, TCOST, SCOST
        abs     cost_change, cost_change
        fma     cost_limit, SCOST, cost_part, cost_floor
        cmp     cost_change, cost_limit
        conv

        ; The step's first instruction forms the accept decision, and its
        ; PA operand already reads the accepted amplitude in that cycle.
        solve   mul.acc
        loop    iterate

; --------------------------------------------------------------------------
;  Result fields
; --------------------------------------------------------------------------

result:
        ; Velocity
        wrap    velocity_w, PW
        mul     velocity, velocity_w, FIELD_SCALE
        cmp     SIGNED_MAXIMUM, velocity
        sel     velocity, SIGNED_MAXIMUM, velocity
        cmp     velocity, SIGNED_MINIMUM
        sel     velocity, SIGNED_MINIMUM, velocity
        f2i     RVEL, velocity

        ; Width
        add     width_b, PB, PB
        cmp     width_b, ZERO
        sel     width_b, ZERO, width_b
        root    width_root, width_b
        mul     width, width_root, FIELD_SCALE
        cmp     UNSIGNED_MAXIMUM, width
        sel     width, UNSIGNED_MAXIMUM, width
        f2i     RWID, width

        ; SNR against the noise power Re R(0) - A
        ld      0
        cvt     power0, re, 0
        fma.nc  noise, power0, ONE, PA
        log2    snr_signal, PA
        log2    snr_noise, noise
        sub     snr, snr_signal, snr_noise
        mul     snr, snr, SNR_SCALE
        cmp     SIGNED_MAXIMUM, snr
        sel     snr, SIGNED_MAXIMUM, snr
        cmp     snr, SIGNED_MINIMUM
        sel     snr, SIGNED_MINIMUM, snr
        cmp     ZERO, noise
        sel     snr, snr, SIGNED_MAXIMUM
        f2i     RSNR, snr

        send
