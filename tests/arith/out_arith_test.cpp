#include <memory>

#include "verilated.h"
#include "vectors.h"
#include "Vunit.h"

// channel n of cycle i carries vector i, plain when i + n + pass is even, else with z and the residual negated,
// which negates the result; so neighbouring channels always differ
static uint16_t negate_bf16(uint16_t value) {
    return (value & 0x7FFF) ? value ^ 0x8000 : value;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::printf("FAIL: usage: %s VECTORS\n", argv[0]);
        return 1;
    }
    auto vectors = read_vectors(argv[1], {8, 4, 8, 4, 1});
    auto unit = std::make_unique<Vunit>();
    const size_t latency = 4;
    const size_t count = vectors.size();
    long failed = 0;
    long checked = 0;
    unit->core_clk = 0;
    for (int pass = 0; pass < 2; pass++) {
        for (size_t cycle = 0; cycle < count + latency; cycle++) {
            if (cycle < count) {
                const auto &v = vectors[cycle];
                __uint128_t sums = 0;
                uint64_t residuals = 0;
                for (int n = 0; n < 4; n++) {
                    bool negated = (cycle + n + pass) % 2;
                    int64_t z = (int32_t)(uint32_t)v[0];
                    if (negated) z = -z;
                    uint16_t residual = negated ? v[1] ^ 0x8000 : v[1];
                    sums |= (__uint128_t)((uint64_t)z & 0x7FFFFFF) << (27 * n);
                    residuals |= (uint64_t)residual << (16 * n);
                }
                unit->out_scale = v[2];
                for (int word = 0; word < 4; word++) {
                    unit->in_sum[word] = (uint32_t)(sums >> (32 * word));
                }
                unit->in_res = residuals;
            }
            unit->eval();
            if (cycle >= latency) {
                size_t index = cycle - latency;
                const auto &v = vectors[index];
                for (int n = 0; n < 4; n++) {
                    bool negated = (index + n + pass) % 2;
                    uint16_t expected = negated ? negate_bf16(v[3]) : v[3];
                    uint16_t got = (unit->out_data >> (16 * n)) & 0xFFFF;
                    int saturated = (unit->out_sat >> n) & 1;
                    checked++;
                    if (got != expected || saturated != (int)v[4]) {
                        if (failed < 10) {
                            std::printf("mismatch: line %zu channel %d z %08lx res %04lx scale %08lx gave %04x %d, "
                                        "expected %04x %d\n", index + 1, n, (unsigned long)v[0], (unsigned long)v[1],
                                        (unsigned long)v[2], got, saturated, expected, (int)v[4]);
                        }
                        failed++;
                    }
                }
            }
            unit->core_clk = 1;
            unit->eval();
            unit->core_clk = 0;
        }
    }
    unit->final();
    return finish("out_arith", checked, failed);
}
