import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lfnst_model as m


def identity_kernel(n):
    return [[127 if j == i else 0 for j in range(n)] for i in range(16)]


# QUANTIZER, RECTANGULAR AND SQUARE

# qP 24, t 2: q 0, s 6. r 1: (10000 * 18396 + (171 << 10)) >> 19 = 184135104 >> 19 = 351
assert m.quantize(10000, 24, 2, 1, 171) == 351
# e = 6 - 6 - 1 = -1: (351 * 57 + 1) >> 1 = 20008 >> 1 = 10004
assert m.dequantize(351, 24, 2, 1) == 10004
# r 0: (10000 * 26214 + (171 << 11)) >> 20 = 262490208 >> 20 = 250, e = 0: 250 * 40 = 10000
assert m.quantize(10000, 24, 2, 0, 171) == 250
assert m.dequantize(250, 24, 2, 0) == 10000
assert m.quantize(-10000, 24, 2, 1, 171) == -351
assert m.dequantize(-351, 24, 2, 1) == -10003
assert m.quantize(0, 24, 2, 0, 511) == 0

# level clip: qP 0, t -1, s -1, shift 13: 32768 * 26214 >> 13 = 104856
assert m.quantize(-32768, 0, -1, 0, 0) == -32767
assert m.quantize(32767, 5, -1, 1, 511) == 32767

# dequantizer clip: qP 75, t 7, s 19, e 13: 1 * 72 << 13 = 589824
assert m.quantize(32767, 75, 7, 0, 511) == 1
assert m.dequantize(1, 75, 7, 0) == 32767
assert m.dequantize(-1, 75, 7, 0) == -32768

# rounding half up for negative values: -57 + 1 = -56, >> 1 = -28
assert m.dequantize(-1, 24, 2, 1) == -28
# qP 0, t -1, r 1: e = -8, (3 * 57 + 128) >> 8 = 299 >> 8 = 1
assert m.dequantize(3, 0, -1, 1) == 1

# TRANSFORMS

assert m.forward(identity_kernel(16), [10079] + [0] * 15)[0] == 10000
assert m.forward([[127] * 48] * 16, [32767] * 48) == [32767] * 16
assert m.forward([[-128] * 48] * 16, [32767] * 48) == [-32768] * 16
assert m.forward([[-128] * 48] * 16, [-32768] * 48) == [32767] * 16
# (1 * 64 + 64) >> 7 = 1 and (-1 * 64 + 64) >> 7 = 0, (-65 + 64) >> 7 = -1
assert m.forward([[1] * 16] * 16, [64] + [0] * 15)[0] == 1
assert m.forward([[1] * 16] * 16, [-64] + [0] * 15)[0] == 0
assert m.forward([[1] * 16] * 16, [-65] + [0] * 15)[0] == -1
assert m.inverse(identity_kernel(48), [10004] + [0] * 15, 48) == [9926] + [0] * 47

# COST AND DECISION

kernel = identity_kernel(48)
rate = [(16 * i + c) % 4096 for i in range(16) for c in range(16)]
candidate = m.Candidate(tag=5, rect=1, qp=24, t=2, lam=1 << 6, lam_shift=0, cost_off=(1 << 48) - 1,
                        energy_zero=1000, coefs=[10079] + [0] * 47)
cost = m.kernel_cost(kernel, candidate, rate, [171] * 16)
assert cost["levels"] == [351] + [0] * 15
assert cost["recon"][0] == 9926
assert cost["distortion"] == (10079 - 9926) ** 2 + 1000
# position 0 class 15 costs 15, positions 1..15 class 0 cost 16 i
assert cost["rate"] == 15 + sum(16 * i for i in range(1, 16))
assert cost["cost"] == cost["distortion"] + ((64 * cost["rate"]) >> 10)
candidate.lam_shift = 15
assert m.kernel_cost(kernel, candidate, rate, [171] * 16)["cost"] == cost["distortion"] + ((64 * cost["rate"]) << 15 >> 10)

candidate.eight = True
candidate.coefs = [10079] * 16 + [0] * 32
cost = m.kernel_cost(kernel, candidate, rate, [171] * 16)
assert cost["levels"][8:] == [0] * 8 and cost["levels"][7] == 351
assert cost["rate"] == sum(16 * i + 15 for i in range(8))

assert m.decide(5, 5, 5) == (0, 5)
assert m.decide(6, 5, 5) == (1, 5)
assert m.decide(6, 7, 5) == (2, 5)
assert m.decide(0, 0, 0) == (0, 0)

# RESULT BEATS

candidate = m.Candidate(tag=0x2A, short=True, coefs=[0] * 16)
result = m.Result(candidate, 2, 0x123456789ABC, list(range(-8, 8)), list(range(100, 116)))
beats = result.beats()
assert beats[0] >> 128 == (0 | (0x3C << 3) | (0x2A << 9))
assert beats[1] >> 128 == (1 | (0x2A << 3) | (2 << 9))
assert beats[7] >> 128 == (7 | (0x123456789ABC >> 42 & 63) << 3)
assert beats[0] & 0xFFFF == 0xFFF8
assert beats[2] & 0xFFFF == 100
assert all(b & ((1 << 128) - 1) == 0 for b in beats[4:])
zero = m.Result(candidate, 0, 77, list(range(16)), list(range(16))).beats()
assert all(b & ((1 << 128) - 1) == 0 for b in zero)

# PARSER

config = m.Config()
config.rate = [1] * 256
config.offsets = [171] * 16
words = m.kernel_words(identity_kernel(48)) + m.kernel_words(identity_kernel(16))
for b in (0, 1):
    for address, word in enumerate(words):
        config.kernel_store[b << 8 | address] = word
parser = m.Parser(config)
first = m.Candidate(tag=1, coefs=[3] * 48)
second = m.Candidate(tag=2, short=True, coefs=[-3] * 16)
beats = first.beats()
assert [parser.step(b) for b in beats[:7]] == [None] * 7
assert parser.step(second.header0()) is None
assert parser.state == "HDR1"
assert parser.step(beats[3]) is None and parser.state == "IDLE"
outcomes = [parser.step(b) for b in second.beats()]
assert outcomes[:-1] == [None] * 5 and outcomes[-1].candidate.tag == 2
for b in m.rate_packet(254, [7, 8, 9, 10, 11, 12]):
    parser.step(b)
assert config.rate[254:] == [7, 8] and config.rate[:7] == [9, 10, 11, 12, 0, 0, 1]
for b in m.offset_packet(14, [1, 2, 3, 4], junk=[127] * 4):
    parser.step(b)
assert config.offsets[14:] == [1, 2] and config.offsets[:2] == [3, 4]
packet = m.kernel_packet(511, [5, 6])
for b in packet[:4]:
    parser.step(b)
assert config.kernel_store[511] == 5 and config.kernel_store[0] == words[0]
parser.step(first.header0())
assert config.kernel_store[0] == words[0] and parser.state == "HDR1"

print("model self-test: 1 passed, 0 failed")
