#!/usr/bin/env python3
"""Attribute decoder reference model"""

import argparse
import dataclasses
import sys

HISTORY = 16
GROUP = 8
WEIGHT_ONE = 65536
WEIGHT_HALF = 32768
COLOR_MAX = 1023
RESIDUAL_BITS = 14
BASE_REVISION = 3
METAL_REVISION = 0


@dataclasses.dataclass
class RankPlan:
    rank: int
    index: int
    level: int
    count: int
    parent: int
    candidates: list
    neighbors: list
    distances: list
    weights: list


# Levels of detail

def point_levels(points, levels, base_size):
    result = []
    for index, (x, y, z) in enumerate(points):
        if index == 0:
            result.append(0)
            continue

        previous_x, previous_y, previous_z = points[index - 1]
        difference = (x ^ previous_x) | (y ^ previous_y) | (z ^ previous_z)
        if difference == 0:
            result.append(levels - 1)
            continue

        highest = difference.bit_length() - 1
        result.append(min(levels - 1, max(0, base_size - highest)))
    return result


# Decoding order

def level_counts(levels_of_points, levels):
    counts = []
    seen = [0] * levels
    for level in levels_of_points:
        counts.append(seen[level])
        seen[level] += 1

    bases = []
    total = 0
    for level in range(levels):
        bases.append(total)
        total += seen[level]
    return counts, bases


def point_ranks(levels_of_points, levels):
    counts, bases = level_counts(levels_of_points, levels)
    return [bases[level] + count for level, count in zip(levels_of_points, counts)]


# Parent

def point_parents(levels_of_points, levels):
    latest = [-1] * levels
    result = []
    for index, level in enumerate(levels_of_points):
        if level == 0:
            result.append(index)
        else:
            result.append(max(latest[:level]))
        latest[level] = index
    return result


# Candidates

def candidate_ranks(rank, parent, rank_of_index):
    history = list(range(max(0, rank - HISTORY), rank))

    group_start = parent // GROUP * GROUP
    window = []
    for index in range(group_start - GROUP, group_start + GROUP):
        if 0 <= index < len(rank_of_index) and rank_of_index[index] < rank - HISTORY:
            window.append(rank_of_index[index])
    return history + window


def squared_distance(first, second):
    return sum((a - b) ** 2 for a, b in zip(first, second))


# Nearest three

def nearest_three(candidates, distance_of):
    ordered = sorted(candidates, key=lambda candidate: (distance_of[candidate], candidate))
    return ordered[:3]


# Weights

def neighbor_weights(distances):
    if not distances:
        return [0, 0, 0]

    if distances[0] == 0:
        return [WEIGHT_ONE, 0, 0]

    quotients = [WEIGHT_HALF]
    for distance in distances[1:]:
        quotients.append(WEIGHT_HALF * distances[0] // distance)
    quotients += [0] * (3 - len(quotients))

    reciprocal = 2 ** 31 // sum(quotients)
    return [quotient * reciprocal // WEIGHT_HALF for quotient in quotients]


# Prediction

def weighted_prediction(weights, colors):
    result = []
    for component in range(3):
        total = WEIGHT_HALF
        for weight, color in zip(weights, colors):
            total += weight * color[component]
        result.append(total // WEIGHT_ONE)
    return result


def color_spread(colors):
    if len(colors) < 2:
        return 0
    return max(max(color[c] for color in colors) - min(color[c] for color in colors)
               for c in range(3))


def predict(plan, colors_by_rank, threshold, predictor):
    colors = [colors_by_rank[neighbor] for neighbor in plan.neighbors]
    spread = color_spread(colors)
    if spread <= threshold or predictor == 0 or predictor > len(colors):
        return weighted_prediction(plan.weights, colors), spread, "weighted"
    return list(colors[predictor - 1]), spread, "n%d" % (predictor - 1)


# Reconstruction

def reconstruct(prediction, residuals):
    return [min(COLOR_MAX, max(0, p + r)) for p, r in zip(prediction, residuals)]


# Word layouts

def signed_field(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unpack_geometry(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF)


def unpack_residual(word):
    residuals = [signed_field(word >> (RESIDUAL_BITS * c), RESIDUAL_BITS) for c in range(3)]
    predictor = (word >> 42) & 3
    return residuals, predictor


def pack_residual(residuals, predictor):
    word = predictor << 42
    for component, value in enumerate(residuals):
        word |= (value & ((1 << RESIDUAL_BITS) - 1)) << (RESIDUAL_BITS * component)
    return word


def pack_output(color, index, level, last):
    word = color[0] | (color[1] << 10) | (color[2] << 20)
    return word | (index << 30) | (level << 41) | (int(last) << 63)


def revision_word(base=BASE_REVISION, metal=METAL_REVISION):
    return ((base & 0xFF) << 8) | (metal & 0xFF)


# REVISION of each release, as (base, metal)
RELEASE_REVISIONS = {
    "1.2": (1, 0),
    "1.3": (1, 1),
    "2.0": (2, 0),
    "3.0": (3, 0),
}

# first REVISION word with the start-error interrupt
START_ERROR_REVISION = 0x101


def has_start_error_interrupt(word):
    return word >= START_ERROR_REVISION


def pack_header(count, levels, base_size, threshold):
    return (count - 1) | ((levels - 1) << 16) | (base_size << 24) | (threshold << 32)


def unpack_header(word):
    reserved = word & ~((0x7FF) | (0xF << 16) | (0xF << 24) | (0x3FF << 32))
    return (word & 0x7FF) + 1, ((word >> 16) & 0xF) + 1, (word >> 24) & 0xF, (word >> 32) & 0x3FF, reserved


# Slice

def plan_slice(points, count, levels, base_size):
    points = [tuple(point) for point in points[:count]]
    levels_of_points = point_levels(points, levels, base_size)
    counts, _ = level_counts(levels_of_points, levels)
    rank_of_index = point_ranks(levels_of_points, levels)
    parents = point_parents(levels_of_points, levels)

    index_of_rank = [0] * count
    for index, rank in enumerate(rank_of_index):
        index_of_rank[rank] = index

    plans = []
    for rank, index in enumerate(index_of_rank):
        candidates = candidate_ranks(rank, parents[index], rank_of_index)
        distance_of = {c: squared_distance(points[index], points[index_of_rank[c]]) for c in candidates}
        neighbors = nearest_three(candidates, distance_of)
        distances = [distance_of[n] for n in neighbors]
        plans.append(RankPlan(rank, index, levels_of_points[index], counts[index], parents[index],
                              candidates, neighbors, distances, neighbor_weights(distances)))
    return plans


def decode_slice(points, residuals, count, levels, base_size, threshold, trace=None):
    plans = plan_slice(points, count, levels, base_size)
    colors = []
    words = []
    for plan in plans:
        residual, predictor = unpack_residual(residuals[plan.rank])
        prediction, spread, choice = predict(plan, colors, threshold, predictor)
        color = reconstruct(prediction, residual)
        colors.append(color)
        words.append(pack_output(color, plan.index, plan.level, plan.rank == count - 1))
        if trace is not None:
            trace(plan, residual, predictor, spread, choice, prediction, color)
    return words


# Case files

class CaseError(Exception):
    pass


def read_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("//"):
                continue
            if len(text) != 16:
                raise CaseError("%s:%d: expected 16 hex digits, got %r" % (path, number, text))
            try:
                words.append(int(text, 16))
            except ValueError:
                raise CaseError("%s:%d: not a hex word: %r" % (path, number, text)) from None
    return words


def read_case(path):
    words = read_words(path)
    if not words:
        raise CaseError("%s: no header word" % path)

    count, levels, base_size, threshold, reserved = unpack_header(words[0])
    if reserved:
        raise CaseError("%s: reserved header bits set: %016x" % (path, words[0]))
    if len(words) != 1 + 3 * count:
        raise CaseError("%s: %d words for N = %d, expected %d" % (path, len(words), count, 1 + 3 * count))

    geometry = words[1:1 + count]
    residuals = words[1 + count:1 + 2 * count]
    expected = words[1 + 2 * count:]
    for rank, word in enumerate(residuals):
        if word >> 48:
            raise CaseError("%s: residual of rank %d has bits above 47 set" % (path, rank))

    return {
        "count": count,
        "levels": levels,
        "base_size": base_size,
        "threshold": threshold,
        "points": [unpack_geometry(word) for word in geometry],
        "residuals": residuals,
        "expected": expected,
    }


def check_case(path, dump=False):
    case = read_case(path)
    print("%s: N %d, L %d, B %d, T %d" % (path, case["count"], case["levels"],
                                           case["base_size"], case["threshold"]))

    trace = print_rank if dump else None
    words = decode_slice(case["points"], case["residuals"], case["count"], case["levels"],
                         case["base_size"], case["threshold"], trace)

    mismatches = 0
    for rank, (got, expected) in enumerate(zip(words, case["expected"])):
        if got != expected:
            mismatches += 1
            if mismatches <= 10:
                print("  rank %d: expected %016x, model gives %016x" % (rank, expected, got))

    if mismatches:
        print("%s: FAIL, %d of %d words differ" % (path, mismatches, len(words)))
        return False
    print("%s: PASS, %d words match" % (path, len(words)))
    return True


def print_rank(plan, residual, predictor, spread, choice, prediction, color):
    joined = lambda values: ",".join(str(value) for value in values) or "-"
    print("rank %d index %d level %d count %d parent %d neighbors %s d %s w %s "
          "spread %d p %d residual %s use %s prediction %s color %s"
          % (plan.rank, plan.index, plan.level, plan.count, plan.parent, joined(plan.neighbors),
             joined(plan.distances), joined(plan.weights), spread, predictor, joined(residual),
             choice, joined(prediction), joined(color)))


def main():
    parser = argparse.ArgumentParser(description="Re-decode case files and check their expected colors.")
    parser.add_argument("cases", nargs="+", help="case files (.memh)")
    parser.add_argument("--dump", action="store_true", help="print every rank's decoding steps")
    arguments = parser.parse_args()

    passed = True
    for path in arguments.cases:
        try:
            passed = check_case(path, arguments.dump) and passed
        except (CaseError, OSError) as error:
            print("%s: FAIL, %s" % (path, error))
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
