#!/usr/bin/env python3
import efd_model

KEY_BITS = efd_model.KEY_BITS


def rows(seed, width):
    result = []
    state = seed
    for _ in range(KEY_BITS):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        result.append(state & ((1 << width) - 1))
    return result


# each hash bit as a linear form over the key's bits
def forms(seed, bits):
    table = rows(seed, 16)
    return [sum((table[row] >> bit & 1) << row for row in range(KEY_BITS)) for bit in bits]


def rank(vectors):
    basis = []
    for vector in vectors:
        for base in basis:
            vector = min(vector, vector ^ base)
        if vector:
            basis.append(vector)
    return len(basis)


def main():
    seeds = efd_model.STAGE_SEEDS
    for count in range(1, len(seeds) + 1):
        hashes = [form for seed in seeds[:count] for form in forms(seed, range(16))]
        print(f"stages 0 to {count - 1}: {16 * count} hash bits, rank {rank(hashes)}")
    every = [form for seed in seeds for form in forms(seed, range(16))]
    print(f"with the flow hash: rank {rank(every + forms(efd_model.FLOW_SEED, range(10)))}")
    row_bits = [form for seed in seeds for form in forms(seed, range(7))]
    print(f"row bits of the four stages: {len(row_bits)}, rank {rank(row_bits)}")


if __name__ == "__main__":
    main()
