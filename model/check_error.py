#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_error.py - weight error between reloads against -40 dB
# ----------------------------------------------------------------------------
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chives_model as cm

LIMIT_DB = -40.0
SPACING_HZ = 30e3


# ----------------------------------------------------------------------------
# Weight grid
# ----------------------------------------------------------------------------
def sweep_grid(max_delay_ns):
    delays = np.linspace(0.5, max_delay_ns, 100)
    magnitudes = np.arange(16) * 0.05 + 0.25
    phases = np.arange(360) * (2 * math.pi / 360)
    delay, sign, magnitude, phase = np.meshgrid(delays, (-1.0, 1.0), magnitudes, phases, indexing="ij")
    return delay.ravel(), sign.ravel(), magnitude.ravel(), phase.ravel()


def axis_grid(max_delay_ns):
    """Unit weights placed to reach an axis at chosen subcarriers."""
    delays = np.linspace(0.5, max_delay_ns, 100)
    axes = np.arange(4) * (math.pi / 2)
    crossings = np.array([0.0, 0.5, 1.0, 9.5, 10.0, 31.5, 62.5, 63.0])
    delay, sign, axis, crossing = np.meshgrid(delays, (-1.0, 1.0), axes, crossings, indexing="ij")
    delay, sign, axis, crossing = delay.ravel(), sign.ravel(), axis.ravel(), crossing.ravel()
    angle = sign * 2 * math.pi * SPACING_HZ * delay * 1e-9
    phase = axis - angle * crossing
    return delay, sign, np.ones_like(delay), phase


# ----------------------------------------------------------------------------
# Lane arithmetic over the grid
# ----------------------------------------------------------------------------
def quantize(values, scale, bits):
    return cm.saturate_array(np.floor(values * scale + 0.5).astype(np.int64), bits)


def operands_d16(start, angle, saturation):
    w_i = quantize(start.real, 1 << cm.CKPT_FRAC, 14) << 4
    w_q = quantize(start.imag, 1 << cm.CKPT_FRAC, 14) << 4
    d_i = quantize(np.cos(angle) - 1.0, 1 << cm.STEP_FRAC, 14)
    d_q = quantize(np.sin(angle), 1 << cm.STEP_FRAC, 14)

    operands = []
    for _ in range(cm.RELOAD_SPACING):
        operands.append(cm.operand_array(w_i, w_q, saturation))
        w_i, w_q = cm.rotate_array(w_i, w_q, d_i, d_q)
    return operands


def operands_q113(start, angle, saturation):
    scale = 1 << cm.CKPT_FRAC
    w_i = quantize(start.real, scale, 14)
    w_q = quantize(start.imag, scale, 14)
    s_i = quantize(np.cos(angle), scale, 14)
    s_q = quantize(np.sin(angle), scale, 14)

    operands = []
    for _ in range(cm.RELOAD_SPACING):
        operands.append((w_i, w_q))
        real = cm.round_shift_array(w_i * s_i - w_q * s_q, cm.CKPT_FRAC)
        imag = cm.round_shift_array(w_i * s_q + w_q * s_i, cm.CKPT_FRAC)
        if saturation:
            w_i, w_q = cm.saturate_array(real, 14), cm.saturate_array(imag, 14)
        else:
            w_i, w_q = ((real + 8192) & 0x3FFF) - 8192, ((imag + 8192) & 0x3FFF) - 8192
    return operands


def worst_error(grid, step_format, saturation):
    delay, sign, magnitude, phase = grid
    angle = sign * 2 * math.pi * SPACING_HZ * delay * 1e-9
    start = magnitude * np.exp(1j * phase)
    build = operands_d16 if step_format == "d16" else operands_q113

    worst = np.full(delay.shape, -np.inf)
    worst_at = np.zeros(delay.shape, dtype=np.int64)
    for subcarrier, (o_i, o_q) in enumerate(build(start, angle, saturation)):
        exact = start * np.exp(1j * angle * subcarrier)
        error = np.abs((o_i + 1j * o_q) / (1 << cm.CKPT_FRAC) - exact) / np.abs(exact)
        error_db = 20 * np.log10(np.maximum(error, 1e-12))
        larger = error_db > worst
        worst = np.where(larger, error_db, worst)
        worst_at = np.where(larger, subcarrier, worst_at)

    index = int(np.argmax(worst))
    return {
        "db": float(worst[index]),
        "delay_ns": float(sign[index] * delay[index]),
        "magnitude": float(magnitude[index]),
        "phase_deg": float(np.degrees(phase[index]) % 360),
        "subcarrier": int(worst_at[index]),
        "count": worst.size,
        "misses": int(np.count_nonzero(worst >= LIMIT_DB)),
    }


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the MAC operand error between reloads.")
    parser.add_argument("--step-format", choices=("d16", "q1.13"), default="d16",
                        help="d16: d = s - 1 with LSB 2^-16 and 18-bit weights (design); "
                             "q1.13: step and weight both held in Q1.13")
    parser.add_argument("--no-saturation", action="store_true",
                        help="let the rounded operand wrap instead of saturating")
    parser.add_argument("--max-delay-ns", type=float, default=50.0)
    args = parser.parse_args()
    saturation = not args.no_saturation

    print(f"step format {args.step_format}, operand saturation {'on' if saturation else 'off'}")
    print(f"delays +-0.5 to +-{args.max_delay_ns:g} ns, magnitudes 0.25 to 1, subcarriers 0 to 63 after a reload, limit {LIMIT_DB:.1f} dB")

    failed = False
    for name, grid in (("sweep", sweep_grid(args.max_delay_ns)),
                       ("axis crossings", axis_grid(args.max_delay_ns))):
        result = worst_error(grid, args.step_format, saturation)
        print(f"{name:15s} {result['count']:8d} weights  worst {result['db']:7.1f} dB  "
              f"at delay {result['delay_ns']:+.1f} ns, magnitude {result['magnitude']:.2f}, "
              f"phase {result['phase_deg']:.1f} deg, subcarrier {result['subcarrier']}  "
              f"misses {result['misses']}")
        failed = failed or result["db"] >= LIMIT_DB

    print("WEIGHT ERROR FAIL" if failed else "WEIGHT ERROR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
