# SipHash-2-4

MASK64 = (1 << 64) - 1


def rotl(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK64


def key_words(key):
    if len(key) != 16:
        raise ValueError("SipHash key must be 16 bytes")
    return int.from_bytes(key[0:8], "little"), int.from_bytes(key[8:16], "little")


def initial_state(k0, k1):
    return [
        k0 ^ 0x736F6D6570736575,
        k1 ^ 0x646F72616E646F6D,
        k0 ^ 0x6C7967656E657261,
        k1 ^ 0x7465646279746573,
    ]


def half_round(state, second):
    v0, v1, v2, v3 = state
    if not second:
        v0 = (v0 + v1) & MASK64
        v1 = rotl(v1, 13) ^ v0
        v0 = rotl(v0, 32)
        v2 = (v2 + v3) & MASK64
        v3 = rotl(v3, 16) ^ v2
    else:
        v0 = (v0 + v3) & MASK64
        v3 = rotl(v3, 21) ^ v0
        v2 = (v2 + v1) & MASK64
        v1 = rotl(v1, 17) ^ v2
        v2 = rotl(v2, 32)
    return [v0, v1, v2, v3]


def message_blocks(message):
    blocks = []
    whole = len(message) // 8 * 8
    for offset in range(0, whole, 8):
        blocks.append(int.from_bytes(message[offset:offset + 8], "little"))
    tail = message[whole:] + bytes(7 - (len(message) - whole))
    blocks.append(int.from_bytes(tail, "little") | ((len(message) & 0xFF) << 56))
    return blocks


def trace(k0, k1, message, c_rounds=2, d_rounds=4):
    """Return the state after every half-round as (step, phase, v0, v1, v2, v3).

    The phase names the XOR applied before the half-round: "m" for a block
    entering v3, "f" for the finalization constant entering v2, or "".
    Step numbers count half-rounds from 1, as the hash ring counts them.
    """
    state = initial_state(k0, k1)
    steps = []
    step = 0
    for block in message_blocks(message):
        state[3] ^= block
        for index in range(2 * c_rounds):
            phase = "m" if index == 0 else ""
            state = half_round(state, index % 2 == 1)
            step += 1
            steps.append((step, phase) + tuple(state))
        state[0] ^= block
    state[2] ^= 0xFF
    for index in range(2 * d_rounds):
        phase = "f" if index == 0 else ""
        state = half_round(state, index % 2 == 1)
        step += 1
        steps.append((step, phase) + tuple(state))
    return steps


def siphash_words(k0, k1, message, c_rounds=2, d_rounds=4):
    last = trace(k0, k1, message, c_rounds, d_rounds)[-1]
    return last[2] ^ last[3] ^ last[4] ^ last[5]


def siphash24(key, message):
    k0, k1 = key_words(key)
    return siphash_words(k0, k1, bytes(message))


def siphash24_bytes(key, message):
    return siphash24(key, message).to_bytes(8, "little")
