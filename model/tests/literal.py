# Sample-by-sample lane and estimator

from fractions import Fraction

from ical_model import LANES, PHASES, TRACK_AND_HOLDS, BLOCK_CYCLES


def literal_lane(ph0, samples, coefficients):
    def y(cycle, lane):
        phase = (ph0[cycle] + lane) % PHASES
        v = 16 * int(samples[cycle][lane]) - coefficients.offset[phase]
        return v * coefficients.gain[phase]

    # apply the neighbour rule of the lane table
    def neighbour(cycle, lane, k):
        if 0 <= lane + k <= LANES - 1:
            return y(cycle, lane + k)
        if lane + k > LANES - 1:
            return y(cycle + 1, lane + k - LANES)
        return y(cycle - 1, lane + k + LANES)

    rows = []
    for cycle in range(1, len(samples) - 1):
        row = []
        for lane in range(LANES):
            d = [neighbour(cycle, lane, k) - neighbour(cycle, lane, -k) for k in (1, 2, 3)]
            e = 96 * d[0] - 19 * d[1] + 2 * d[2]
            hold = (ph0[cycle] + lane) % TRACK_AND_HOLDS
            z = y(cycle, lane) * 2 ** 22 - coefficients.skew[hold] * e
            q = round(Fraction(z, 2 ** 36))
            row.append(min(max(q, -32768), 32767))
        rows.append(row)
    return rows


def literal_blocks(valid, ph0, out, slots):
    blocks = {}
    block = 0
    while BLOCK_CYCLES * block + BLOCK_CYCLES < len(out):
        start = BLOCK_CYCLES * block
        span = range(start - 1, start + BLOCK_CYCLES + 1)
        good = all(c >= 0 and valid[c] for c in span) and \
            all((ph0[c + 1] - ph0[c]) % PHASES == 8 for c in span[:-1])
        if not good:
            blocks[block] = None
            block += 1
            continue

        # sum every taken lane by the phase of each sample
        sums = {}
        position = block % 8
        for lane in [(position * slots + j) % LANES for j in range(slots)]:
            for cycle in range(start, start + BLOCK_CYCLES):
                phase = (ph0[cycle] + lane) % PHASES
                x = int(out[cycle][lane])
                x_next = int(out[cycle][lane + 1] if lane < LANES - 1 else out[cycle + 1][0])
                total = sums.setdefault(phase, [0, 0, 0])
                total[0] += x
                total[1] += x * x
                total[2] += x * x_next
        blocks[block] = sums
        block += 1
    return blocks
