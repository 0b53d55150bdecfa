# ============================================================================
# workload.py    Sustained matrix-transform loop of the throughput run
# ============================================================================

from operation import FFMA, FMUL, REUSE_A, Operation

WARPS = 16
VECTORS = 4
COMPONENTS = 4


def vector_register(p, i):
    return 4 * p + i


def accumulator_register(p, j):
    return 16 + 4 * p + j


def matrix_uniform(j, i):
    return 8 * i + j


def transform_operation(warp, p, i, j, reuse):
    index = matrix_uniform(j, i)
    return Operation(opcode=FMUL if i == 0 else FFMA,
                     warp=warp,
                     dst=accumulator_register(p, j),
                     src_a=vector_register(p, i),
                     src_b=index & 0x3F,
                     ub_hi=index >> 6,
                     b_uniform=1,
                     src_c=0 if i == 0 else accumulator_register(p, j),
                     reuse=REUSE_A if reuse else 0)


def warp_pairs(warp, one_pipe=False):
    # The jj = 0 pair marks v[p][i], which the jj = 2 pair two pairs later reads again
    pairs = []
    for i in range(COMPONENTS):
        for q in range(2):
            for jj in (0, 2):
                for p in (2 * q, 2 * q + 1):
                    slot0 = transform_operation(warp, p, i, jj, jj == 0)
                    slot1 = Operation() if one_pipe else transform_operation(warp, p, i, jj + 1, jj == 0)
                    pairs.append((slot0, slot1))
    return pairs


def window(one_pipe=False):
    return [pair for warp in range(WARPS) for pair in warp_pairs(warp, one_pipe)]
