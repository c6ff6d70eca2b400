#!/usr/bin/env python3

import argparse
import os
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nse_model as model  # noqa: E402

# LIMITS
#
# Null depth. The projection itself rounds alpha to 2^-12 and w' and V to
# 2^-15, about 3.5e-4 in all, or -63 dB against the smallest beam norm used
# here (0.5). The selected eigenvectors are less exact: every rotation rounds
# the scaled working matrix to 16 bits, which adds up to 30 to 70 LSB over
# 120 rotations, and an eigenvector moves by about that error over its
# eigenvalue gap. At shift 5 an eigenvalue of 1.0 is 1,000 LSB from the next,
# so the weakest eigenvector of a rank-4 case can be off by 3 to 7 percent
# (-30 to -23 dB). We hold the worst eigenvector to -25 dB and the median
# over beams and eigenvectors to -40 dB; a wrong sign or order anywhere gives
# about 0 dB.
NULL_LIMIT_DB = -25.0
NULL_MEDIAN_LIMIT_DB = -40.0

# Eigenvalues. The rank comes from an eigenvalue threshold set halfway across
# the gap below the wanted rank, so every eigenvalue must be right to a
# quarter of that gap, which keeps a margin of two.
GAP_FRACTION = 0.25

# Convergence. Each sweep's energy is below half of the one before until
# it reaches the rounding floor, and no later sweep leaves the floor. The floor
# is 120 pivots of 24 LSB rms (2^-30 units).
SWEEP_FALL = 0.5
FLOOR_ENERGY = 120 * 24 * 24

MINIMUM_BEAM_NORM = 0.5
BEAM_PART = 12000


# MATRICES

def quantize_hermitian(matrix):
    size = matrix.shape[0]
    result = [[None] * size for _ in range(size)]
    for i in range(size):
        for j in range(i, size):
            real = int(round(matrix[i, j].real * 32768))
            imaginary = 0 if i == j else int(round(matrix[i, j].imag * 32768))
            if max(abs(real), abs(imaginary)) > 32767:
                raise ValueError(f"element ({i}, {j}) does not fit Q1.15")
            result[i][j] = (real, imaginary)
            result[j][i] = (real, -imaginary)
    return result


def to_complex(elements):
    return np.array([[complex(*element) for element in row] for row in elements]) / 32768


def unit_phases(rng):
    return np.exp(2j * np.pi * rng.random(model.ORDER))


def outer_product_matrix(rng):
    """The review's case: half of a a^H with unit-magnitude a, lambda = 8."""
    vector = unit_phases(rng)
    return quantize_hermitian(0.5 * np.outer(vector, vector.conj()))


def corner_matrix(rng, shrink):
    """Off-diagonal parts at full scale with the phases of a a^H, lambda near 20."""
    vector = unit_phases(rng)
    phases = np.outer(vector, vector.conj())
    size = model.ORDER
    matrix = np.zeros((size, size), dtype=complex)
    for i in range(size):
        matrix[i, i] = 32767 / 32768
        for j in range(i + 1, size):
            scale = (1.0 - shrink * rng.random()) * 32767 / 32768
            value = scale * (np.sign(phases[i, j].real) + 1j * np.sign(phases[i, j].imag))
            matrix[i, j] = value
            matrix[j, i] = np.conj(value)
    return quantize_hermitian(matrix)


def subspace_matrix(rng, powers):
    """Steering vectors at random angles over a small random floor."""
    size = model.ORDER
    matrix = 0.02 * np.eye(size, dtype=complex)
    for power in powers:
        vector = np.exp(1j * np.pi * np.arange(size) * rng.uniform(-0.9, 0.9))
        matrix += power * np.outer(vector, vector.conj())
    noise = rng.normal(size=(size, size)) + 1j * rng.normal(size=(size, size))
    noise = (noise + noise.conj().T) / 2
    matrix += noise * 0.1 / np.abs(np.linalg.eigvalsh(noise)).max()
    return quantize_hermitian(matrix)


def beams(rng, vectors, rank):
    """Random beams and, for every selected eigenvector, that vector at full scale."""
    result = []
    for j in range(rank):
        vector = vectors[:, j]
        scale = 32767 / np.max(np.abs(np.concatenate([vector.real, vector.imag])))
        result.append([(int(np.floor(v.real * scale)), int(np.floor(v.imag * scale))) for v in vector])
    while len(result) < model.BEAMS:
        beam = [(int(rng.integers(-BEAM_PART, BEAM_PART + 1)), int(rng.integers(-BEAM_PART, BEAM_PART + 1)))
                for _ in range(model.ORDER)]
        if np.linalg.norm(np.array(beam)) / 32768 >= MINIMUM_BEAM_NORM:
            result.append(beam)
    return result


def cases():
    """(name, matrix, shift, rank wanted, energy threshold) for every checked matrix."""
    rng = np.random.default_rng(5150)
    outer = outer_product_matrix(rng)
    subspace = subspace_matrix(rng, [0.5, 0.2, 0.12, 0.08])
    floor_threshold = FLOOR_ENERGY // 64
    return [
        ("outer_product", outer, 5, 1, 0),
        ("outer_product_stop", outer, 5, 1, floor_threshold),
        ("outer_product_shift4", outer_product_matrix(rng), 4, 1, 0),
        ("full_scale_corner", corner_matrix(rng, 0.0), 5, 1, 0),
        ("full_scale_random", corner_matrix(rng, 0.5), 5, 1, 0),
        ("rank4_subspace", subspace, 5, 4, 0),
        ("rank4_subspace_stop", subspace, 5, 4, floor_threshold),
        ("rank4_subspace_shift4", subspace, 4, 4, 0),
        ("rank4_subspace_b", subspace_matrix(rng, [0.3, 0.3, 0.15, 0.12]), 5, 4, 0),
    ]


# FAULT

def rotate_phase_flipped(xp, xq, angles, steps=model.CORDIC_STEPS):
    """rotate() with the phase turned by -phi, the review's sign error."""
    flipped = dict(angles, dpre=1 - angles["dpre"], d=[1 - bit for bit in angles["d"]])
    return ORIGINAL_ROTATE(xp, xq, flipped, steps)


ORIGINAL_ROTATE = model.rotate
FAULTS = {"phase-sign": rotate_phase_flipped}
SELF_TEST_CASES = ["outer_product_stop", "full_scale_corner"]


# CHECK

def eigen_threshold_for(values, rank, shift):
    """Halfway across the gap below the wanted rank, in scaled units."""
    middle = (values[rank - 1] + values[rank]) / 2
    return int(round(middle / 2 ** shift * 32768))


def check_case(name, matrix, shift, rank, energy_threshold=0):
    rng = np.random.default_rng(zlib.crc32(name.encode()))
    values, vectors = np.linalg.eigh(to_complex(matrix))
    order = np.argsort(-values)
    values = values[order]
    vectors = vectors[:, order]

    weights = beams(rng, vectors, rank)
    result = model.update(matrix, weights, shift=shift, energy_threshold=energy_threshold,
                          eigen_threshold=eigen_threshold_for(values, rank, shift), max_rank=4)

    unit = 2 ** shift / 32768
    model_values = np.array([value for value, _ in result["eigenvalues"]]) * unit
    eigen_error = np.abs(model_values - values).max() / unit
    eigen_limit = GAP_FRACTION * (values[rank - 1] - values[rank]) / unit

    saturated = sum(1 for beam in result["projected"] for element in beam for part in element
                    if part in (32767, -32768))
    original = np.array([[complex(*e) for e in beam] for beam in weights]) / 32768
    projected = np.array([[complex(*e) for e in beam] for beam in result["projected"]]) / 32768
    residual = np.abs(projected @ vectors[:, :rank].conj())
    relative = residual / np.linalg.norm(original, axis=1)[:, None]
    null_worst = 20 * np.log10(relative.max())
    null_median = 20 * np.log10(np.median(relative))
    null_each = 20 * np.log10(relative.max(axis=0))

    energies = result["energies"]
    converged = energies[-1] < FLOOR_ENERGY
    for before, after in zip(energies, energies[1:]):
        if before >= FLOOR_ENERGY and after >= SWEEP_FALL * before:
            converged = False
        if before < FLOOR_ENERGY <= after:
            converged = False

    failures = []
    if result["rank"] != rank:
        failures.append(f"rank {result['rank']}")
    if eigen_error > eigen_limit:
        failures.append("eigenvalues")
    if null_worst > NULL_LIMIT_DB:
        failures.append("null depth")
    if null_median > NULL_MEDIAN_LIMIT_DB:
        failures.append("median null depth")
    if saturated:
        failures.append(f"{saturated} saturated outputs")
    if not converged:
        failures.append("convergence")

    print(f"{name:22s} shift {shift} sweeps {result['sweeps']} rank {result['rank']}"
          f" lambda1 {values[0]:7.3f} model {model_values[0]:7.3f}"
          f" eig error {eigen_error:5.0f} LSB (limit {eigen_limit:5.0f}) null worst {null_worst:6.1f} dB"
          f" median {null_median:6.1f} dB  {'FAIL ' + ', '.join(failures) if failures else 'pass'}")
    print(f"{'':22s} null worst per eigenvector {np.round(null_each, 1).tolist()} dB")
    print(f"{'':22s} energies {energies}")
    return not failures


def run_check(fault, selected):
    model.rotate = FAULTS[fault] if fault else ORIGINAL_ROTATE
    try:
        passed = True
        for name, matrix, shift, rank, threshold in cases():
            if selected and name not in selected:
                continue
            passed &= check_case(name, matrix, shift, rank, threshold)
    finally:
        model.rotate = ORIGINAL_ROTATE
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the bit-exact model against a floating-point eigendecomposition")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run with a known fault in the model")
    parser.add_argument("--self-test", action="store_true",
                        help="run the phase-sign fault and pass only if the check fails on it")
    parser.add_argument("--case", action="append", help="check only this case (repeatable)")
    arguments = parser.parse_args()

    print(f"limits: null {NULL_LIMIT_DB} dB (median {NULL_MEDIAN_LIMIT_DB} dB), eigenvalues {GAP_FRACTION} of the rank gap,"
          f" energy floor {FLOOR_ENERGY}")
    if arguments.self_test:
        selected = arguments.case or SELF_TEST_CASES
        clean = run_check(None, selected)
        failed = not run_check("phase-sign", selected)
        print("self-test: the check " + ("passes" if clean else "fails") + " on the model and "
              + ("fails" if failed else "passes") + " with the phase-sign fault")
        return 0 if failed else 1

    passed = run_check(arguments.fault, arguments.case)
    print("float check " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
