#include <memory>

#include "verilated.h"
#include "vectors.h"
#include "Vunit.h"

// a and b enter every cycle; the result appears two edges later
int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        std::printf("FAIL: usage: %s VECTORS NAME\n", argv[0]);
        return 1;
    }
    auto vectors = read_vectors(argv[1], {8, 8, 8});
    auto unit = std::make_unique<Vunit>();
    const size_t latency = 2;
    long failed = 0;
    long checked = 0;
    unit->core_clk = 0;
    for (size_t cycle = 0; cycle < vectors.size() + latency; cycle++) {
        if (cycle < vectors.size()) {
            unit->a = vectors[cycle][0];
            unit->b = vectors[cycle][1];
        }
        unit->eval();
        if (cycle >= latency) {
            const auto &expect = vectors[cycle - latency];
            uint32_t got = unit->RESULT;
            checked++;
            if (got != expect[2]) {
                if (failed < 10) {
                    std::printf("mismatch: %08lx %08lx gave %08x, expected %08lx\n", (unsigned long)expect[0],
                                (unsigned long)expect[1], got, (unsigned long)expect[2]);
                }
                failed++;
            }
        }
        unit->core_clk = 1;
        unit->eval();
        unit->core_clk = 0;
    }
    unit->final();
    return finish(argv[2], checked, failed);
}
