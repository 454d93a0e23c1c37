"""RS(360,326) over GF(2^10) as the specification defines it: encoder, decoder
and the decision stream that carries codewords to the decoder."""

N = 360
K = 326
PARITY = N - K
T = PARITY // 2
FIELD_POLY = 0x409          # x^10 + x^3 + 1

EXP = [0] * 2046
LOG = [0] * 1024
_value = 1
for _power in range(1023):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= FIELD_POLY
assert _value == 1 and len(set(EXP[:1023])) == 1023, "field polynomial is not primitive"
for _power in range(1023, 2046):
    EXP[_power] = EXP[_power - 1023]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return EXP[1023 - LOG[a]]


def alpha(power):
    return EXP[power % 1023]


def poly_eval(coefficients, x):
    """Coefficients lowest degree first."""
    result = 0
    for c in reversed(coefficients):
        result = mul(result, x) ^ c
    return result


def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def generator():
    g = [1]
    for j in range(PARITY):
        g = poly_mul(g, [alpha(j), 1])
    return g


GENERATOR = generator()


def encode(message):
    """message: 326 symbols, first sent first. Returns 360 symbols in send order."""
    assert len(message) == K
    # remainder of m(x) x^34 by g(x), worked highest degree first
    remainder = [0] * PARITY
    g_high_first = GENERATOR[::-1]
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= mul(feedback, g_high_first[i + 1])
    return list(message) + remainder


def syndromes(received):
    """S_j = c(alpha^j); received[k] is the coefficient of x^(359-k)."""
    values = []
    for j in range(PARITY):
        x = alpha(j)
        s = 0
        for symbol in received:
            s = mul(s, x) ^ symbol
        values.append(s)
    return values


def berlekamp_massey(s):
    """Massey's algorithm with division. Returns (locator, L)."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(len(s)):
        discrepancy = s[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= mul(locator[i], s[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inverse(last_discrepancy))
        update = [0] * shift + [mul(scale, c) for c in previous]
        new_locator = [0] * max(len(locator), len(update))
        for i, c in enumerate(locator):
            new_locator[i] ^= c
        for i, c in enumerate(update):
            new_locator[i] ^= c
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = new_locator
    return locator, length


def decode(received):
    """Returns (output 326 symbols, correctable, degree, corrected codeword)."""
    s = syndromes(received)
    locator, degree = berlekamp_massey(s)
    if degree > T:
        return list(received[:K]), False, degree, list(received)
    evaluator = poly_mul(s, locator)[:PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = list(received)
    roots = 0
    for k in range(N):
        x = alpha(N - 1 - k)
        x_inverse = inverse(x)
        if poly_eval(locator, x_inverse) != 0:
            continue
        roots += 1
        denominator = poly_eval(derivative, x_inverse)
        value = 0
        if denominator != 0:
            value = mul(mul(x, poly_eval(evaluator, x_inverse)), inverse(denominator))
        corrected[k] ^= value
    if roots != degree:
        return list(received[:K]), False, degree, list(received)
    return corrected[:K], True, degree, corrected


def pattern_for_syndromes(target):
    """Error values on the 34 parity positions whose syndromes equal target."""
    powers = [N - 1 - k for k in range(K, N)]
    rows = [[alpha(j * i) for i in powers] + [target[j]] for j in range(PARITY)]
    for column in range(PARITY):
        pivot = next(r for r in range(column, PARITY) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inverse(rows[column][column])
        rows[column] = [mul(scale, v) for v in rows[column]]
        for r in range(PARITY):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ mul(factor, w) for v, w in zip(rows[r], rows[column])]
    return [rows[j][PARITY] for j in range(PARITY)]


def symbol_decisions(symbol):
    """Five 2-bit decisions, earliest (bits 9:8) first."""
    return [(symbol >> (8 - 2 * i)) & 3 for i in range(5)]


def pack_blocks(decisions):
    """Four decisions a cycle, position 4n in bits 1:0."""
    padded = decisions + [0] * (-len(decisions) % 4)
    return [sum(padded[4 * n + p] << (2 * p) for p in range(4)) for n in range(len(padded) // 4)]
