import numpy as np

# delay and weight vectors of the Golay recursion in IEEE 802.11ad
GOLAY128_DELAYS = [1, 8, 2, 4, 16, 32, 64]
GOLAY128_WEIGHTS = [-1, -1, -1, -1, 1, -1, -1]
GOLAY32_DELAYS = [1, 4, 8, 2, 16]
GOLAY32_WEIGHTS = [-1, 1, -1, 1, -1]


def golay_pair(delays, weights):
    length = 1
    a = np.array([1], dtype=np.int64)
    b = np.array([1], dtype=np.int64)
    for delay, weight in zip(delays, weights):
        length_next = max(length, len(b) + delay)
        a_next = np.zeros(length_next, dtype=np.int64)
        b_next = np.zeros(length_next, dtype=np.int64)
        a_next[:len(a)] += weight * a
        b_next[:len(a)] += weight * a
        a_next[delay:delay + len(b)] += b
        b_next[delay:delay + len(b)] -= b
        a, b = a_next, b_next
        length = length_next
    return a, b


def standard_pair(delays, weights):
    """the transmitted pair, which is the recursion's output reversed in time"""
    a, b = golay_pair(delays, weights)
    return a[::-1].copy(), b[::-1].copy()


GA128, GB128 = standard_pair(GOLAY128_DELAYS, GOLAY128_WEIGHTS)
GA32, GB32 = standard_pair(GOLAY32_DELAYS, GOLAY32_WEIGHTS)

GU512 = np.concatenate([-GB128, -GA128, GB128, -GA128])
GV512 = np.concatenate([-GB128, GA128, -GB128, -GA128])
CEF = np.concatenate([GU512, GV512, -GB128])

CEF_LENGTH = 1152


def rotation(length, phase=0):
    return 1j ** ((np.arange(length) + phase) % 4)
