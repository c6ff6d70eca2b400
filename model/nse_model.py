import os
import re

# CONSTANTS

# The micro-rotation count is the RTL package's, so model and RTL cannot differ.
_PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "nse_pkg.sv")
CORDIC_STEPS = int(re.search(r"CORDIC_STEPS\s*=\s*(\d+)", open(_PACKAGE).read()).group(1))

ORDER = 16
PAIRS = 8
STEPS_PER_SWEEP = 15
MAX_SWEEPS = 8
BEAMS = 128
WORDS_PER_BEAM = 8

GAIN_INVERSE = 79594  # round(2^17 / K)
GAIN = 107922  # round(2^16 * K)

CORDIC_WIDTH = 20
ALLOWED_STEPS = (14, 16, 18)

SIGMA = [0, 2, 4, 1, 6, 3, 8, 5, 10, 7, 12, 9, 14, 11, 15, 13]

IDENTITY_DIAGONAL = 0x7FFF


# NUMBER FORMATS

def rne(x, n):
    if n == 0:
        return x
    quotient = x >> n
    remainder = x - (quotient << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(x):
    return max(-32768, min(32767, x))


def conj(element):
    return (element[0], sat16(-element[1]))


def check_cordic(*values):
    # The RTL wraps at 20 bits, so an out-of-range value must stop the model.
    limit = 1 << (CORDIC_WIDTH - 1)
    for value in values:
        if not -limit <= value < limit:
            raise OverflowError(f"CORDIC value {value} leaves 20 bits")


def check_q15(*values):
    for value in values:
        if not -32768 <= value <= 32767:
            raise ValueError(f"{value} is not a Q1.15 part")


def gain_correct(value):
    return (value * GAIN_INVERSE) >> 17


def check_steps(steps):
    if steps not in ALLOWED_STEPS:
        raise ValueError(f"CORDIC_STEPS must be 14, 16 or 18, not {steps}")


# ANGLE SOLVER

def angle_solve(app, aqq, apq_re, apq_im, steps=CORDIC_STEPS):
    check_steps(steps)
    check_q15(app, aqq, apq_re, apq_im)

    # cordic A, Q3.17
    x = apq_re << 2
    y = apq_im << 2
    if apq_im >= 0:
        dpre = 1
        x, y = y, -x
    else:
        dpre = 0
        x, y = -y, x
    check_cordic(x, y)
    d = []
    for i in range(steps):
        bit = 1 if y >= 0 else 0
        d.append(bit)
        if bit:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        check_cordic(x, y)
    m = x

    # cordic B, Q5.15, double-angle steps
    negative = app < aqq
    difference = (aqq - app) if negative else (app - aqq)
    x = (difference * GAIN) >> 16
    y = -(m >> 1) if negative else (m >> 1)
    check_cordic(x, y)
    f = []
    for i in range(steps):
        bit = 1 if y >= 0 else 0
        f.append(bit)
        if bit:
            x, y = (x + 2 * (y >> i) - (x >> (2 * i)),
                    y - 2 * (x >> i) - (y >> (2 * i)))
        else:
            x, y = (x - 2 * (y >> i) - (x >> (2 * i)),
                    y + 2 * (x >> i) - (y >> (2 * i)))
        check_cordic(x, y)

    return dict(dpre=dpre, d=d, f=f, m=m)


# ROTATION OPERATION

def theta_rotate(x, y, f, steps):
    for i in range(steps):
        if f[i]:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        check_cordic(x, y)
    x = gain_correct(x)
    y = gain_correct(y)
    check_cordic(x, y)
    return x, y


def to_q15(value):
    return sat16(rne(value, 2))


def rotate(xp, xq, angles, steps=CORDIC_STEPS):
    check_steps(steps)
    a, b = xp
    c, d = xq
    check_q15(a, b, c, d)
    directions = angles["d"]
    f = angles["f"]

    # phase of x_q by +phi, A's directions inverted
    u, v = c << 2, d << 2
    if angles["dpre"]:
        u, v = -v, u
    else:
        u, v = v, -u
    check_cordic(u, v)
    for i in range(steps):
        if directions[i]:
            u, v = u - (v >> i), v + (u >> i)
        else:
            u, v = u + (v >> i), v - (u >> i)
        check_cordic(u, v)
    u = gain_correct(u)
    v = gain_correct(v)
    check_cordic(u, v)

    # theta, real parts then imaginary parts
    p_re, q_re = theta_rotate(a << 2, u, f, steps)
    p_im, q_im = theta_rotate(b << 2, v, f, steps)

    xp_new = (to_q15(p_re), to_q15(p_im))
    xq_new = (to_q15(q_re), to_q15(q_im))
    return xp_new, xq_new


def rotate_conjugated(xp, xq, angles, steps=CORDIC_STEPS):
    xp_new, xq_new = rotate(conj(xp), conj(xq), angles, steps)
    return conj(xp_new), conj(xq_new)


# ORDERING

def slot_permute_row(row):
    moved = [None] * ORDER
    for slot in range(ORDER):
        moved[SIGMA[slot]] = row[slot]
    return moved


def index_in_slots(step):
    """Matrix index held by each slot at the start of a step."""
    slots = list(range(ORDER))
    for _ in range(step):
        slots = slot_permute_row(slots)
    return slots


def check_ordering():
    met = set()
    for step in range(STEPS_PER_SWEEP):
        slots = index_in_slots(step)
        for pair in range(PAIRS):
            met.add(frozenset((slots[2 * pair], slots[2 * pair + 1])))
    assert len(met) == ORDER * (ORDER - 1) // 2, "a pair is missed"
    assert index_in_slots(STEPS_PER_SWEEP) == list(range(ORDER)), "sweep does not return"


# UPDATE

def scale_matrix(matrix, shift):
    return [[(rne(e[0], shift), rne(e[1], shift)) for e in row] for row in matrix]


def pivot_of(matrix, pair):
    p = 2 * pair
    q = p + 1
    return matrix[p][p][0], matrix[q][q][0], matrix[p][q]


def solve_step(matrix, steps):
    angles = []
    energy = 0
    for pair in range(PAIRS):
        app, aqq, apq = pivot_of(matrix, pair)
        energy += apq[0] * apq[0] + apq[1] * apq[1]
        angles.append(angle_solve(app, aqq, apq[0], apq[1], steps))
    return angles, energy


def pass_rows(matrix, angles, steps):
    rotated = [list(row) for row in matrix]
    for pair in range(PAIRS):
        p = 2 * pair
        q = p + 1
        for column in range(ORDER):
            rotated[p][column], rotated[q][column] = rotate(
                matrix[p][column], matrix[q][column], angles[pair], steps)
    return rotated


def rotate_row_columns(row, angles, steps):
    rotated = list(row)
    for pair in range(PAIRS):
        p = 2 * pair
        q = p + 1
        rotated[p], rotated[q] = rotate_conjugated(row[p], row[q], angles[pair], steps)
    return rotated


def pass_columns(matrix, angles, steps):
    written = [None] * ORDER
    for row_slot in range(ORDER):
        row = rotate_row_columns(matrix[row_slot], angles, steps)
        written[SIGMA[row_slot]] = slot_permute_row(row)
    return written


def eigenvector_pass(vectors, angles, steps):
    return [slot_permute_row(rotate_row_columns(row, angles, steps)) for row in vectors]


def max_part(matrix):
    return max(abs(part) for row in matrix for element in row for part in element)


def identity_vectors():
    return [[(IDENTITY_DIAGONAL, 0) if row == slot else (0, 0) for slot in range(ORDER)]
            for row in range(ORDER)]


def jacobi(matrix, shift=5, energy_threshold=0, steps=CORDIC_STEPS):
    check_steps(steps)
    if not 0 <= shift <= 5:
        raise ValueError("shift must be 0 to 5")
    working = scale_matrix(matrix, shift)
    vectors = identity_vectors()
    energies = []
    executed = 0
    peak = max_part(working)

    for sweep in range(MAX_SWEEPS):
        energy = 0
        for _ in range(STEPS_PER_SWEEP):
            angles, step_energy = solve_step(working, steps)
            energy += step_energy
            rows_done = pass_rows(working, angles, steps)
            working = pass_columns(rows_done, angles, steps)
            peak = max(peak, max_part(rows_done), max_part(working))
            vectors = eigenvector_pass(vectors, angles, steps)
            executed += 1
        energies.append(energy)
        if energy < energy_threshold * 64:
            break

    return dict(sweeps=len(energies), steps=executed, energies=energies,
                final_matrix=working, vectors=vectors, peak=peak,
                **sweep_telemetry(energies, energy_threshold))


# SWEEP-ENERGY TELEMETRY

def sweep_telemetry(energies, energy_threshold):
    """Last and lowest shifted sweep energy (units of 2^-24), the lowest one's sweep, and the stop flag."""
    shifted = [energy >> 6 for energy in energies]
    min_sweep = 1
    for sweep, energy in enumerate(shifted[1:], start=2):
        if energy < shifted[min_sweep - 1]:
            min_sweep = sweep
    return dict(last_energy=shifted[-1], min_energy=shifted[min_sweep - 1], min_sweep=min_sweep,
                converged=shifted[-1] < energy_threshold)


# SORT AND RANK

def sort_eigenvalues(matrix):
    values = [(matrix[slot][slot][0], slot) for slot in range(ORDER)]
    return sorted(values, key=lambda entry: (-entry[0], entry[1]))


def select_rank(eigenvalues, eigen_threshold, max_rank):
    count = sum(1 for value, _ in eigenvalues if value >= eigen_threshold)
    return min(max_rank, count)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# PROJECTION

def project_beam(beam, vectors, slots):
    alphas = []
    for slot in slots:
        acc_re = 0
        acc_im = 0
        for k in range(ORDER):
            v_re, v_im = conj(vectors[k][slot])
            w_re, w_im = beam[k]
            acc_re += v_re * w_re - v_im * w_im
            acc_im += v_re * w_im + v_im * w_re
        alphas.append((sat16(rne(acc_re, 18)), sat16(rne(acc_im, 18))))

    projected = []
    for k in range(ORDER):
        acc_re = beam[k][0] << 12
        acc_im = beam[k][1] << 12
        for slot, (alpha_re, alpha_im) in zip(slots, alphas):
            v_re, v_im = vectors[k][slot]
            acc_re -= v_re * alpha_re - v_im * alpha_im
            acc_im -= v_re * alpha_im + v_im * alpha_re
        projected.append((sat16(rne(acc_re, 12)), sat16(rne(acc_im, 12))))
    return projected, alphas


def project(weights, vectors, slots):
    if not slots:
        return [list(beam) for beam in weights]
    return [project_beam(beam, vectors, slots)[0] for beam in weights]


def update(matrix, weights, shift=5, energy_threshold=0, eigen_threshold=0,
           max_rank=4, steps=CORDIC_STEPS):
    if not 0 <= max_rank <= 4:
        raise ValueError("max_rank must be 0 to 4")
    if not 0 <= energy_threshold < (1 << 32):
        raise ValueError("energy threshold is 32 bits unsigned")
    eigen_threshold = signed16(eigen_threshold)
    for row in matrix:
        for element in row:
            check_q15(*element)

    result = jacobi(matrix, shift, energy_threshold, steps)
    eigenvalues = sort_eigenvalues(result["final_matrix"])
    rank = select_rank(eigenvalues, eigen_threshold, max_rank)
    slots = [slot for _, slot in eigenvalues[:rank]]
    result.update(eigenvalues=eigenvalues, rank=rank, slots=slots,
                  projected=project(weights, result["vectors"], slots))
    return result


# PACKING

def pack_element(element):
    return ((element[1] & 0xFFFF) << 16) | (element[0] & 0xFFFF)


def unpack_element(word):
    return (signed16(word), signed16(word >> 16))


def pack_word(low, high):
    return (pack_element(high) << 32) | pack_element(low)


def unpack_word(word):
    return unpack_element(word & 0xFFFFFFFF), unpack_element(word >> 32)


def weights_to_words(weights):
    words = []
    for beam in weights:
        for m in range(WORDS_PER_BEAM):
            words.append(pack_word(beam[2 * m], beam[2 * m + 1]))
    return words


def words_to_weights(words):
    weights = []
    for b in range(len(words) // WORDS_PER_BEAM):
        beam = []
        for m in range(WORDS_PER_BEAM):
            beam.extend(unpack_word(words[b * WORDS_PER_BEAM + m]))
        weights.append(beam)
    return weights


def matrix_to_words(matrix):
    return [pack_element(element) for row in matrix for element in row]


def words_to_matrix(words):
    return [[unpack_element(words[ORDER * i + j]) for j in range(ORDER)] for i in range(ORDER)]


def pivot_word(app, aqq, apq_re, apq_im):
    return (((app & 0xFFFF) << 48) | ((aqq & 0xFFFF) << 32)
            | ((apq_im & 0xFFFF) << 16) | (apq_re & 0xFFFF))


def pair_word(xp, xq):
    return (pack_element(xq) << 32) | pack_element(xp)


def angles_word(angles):
    d_bits = sum(bit << i for i, bit in enumerate(angles["d"]))
    f_bits = sum(bit << i for i, bit in enumerate(angles["f"]))
    return (angles["dpre"] << 32) | (f_bits << 16) | d_bits


def result_register(result):
    return result["rank"] | (result["sweeps"] << 4) | (result["steps"] << 16)


def energy_registers(result):
    """LAST_ENERGY, MIN_ENERGY and RESULT with MIN_SWEEP and CONVERGED, as release 1.1 reads them."""
    result_word = result_register(result) | (result["min_sweep"] << 8) | (int(result["converged"]) << 12)
    return [result["last_energy"], result["min_energy"], result_word]


def eigenvalue_registers(result):
    return [(value & 0xFFFF) | (slot << 16) for value, slot in result["eigenvalues"]]
