// Every mantissa through tmu_recip, then a run with random stalls.
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include "Vtmu_recip.h"
#include "verilated.h"

static Vtmu_recip *dut;

static void cycle() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
}

static uint32_t expected(uint32_t mantissa) {
    return (uint32_t)(((1ULL << 47) - 1) / mantissa);
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    dut = new Vtmu_recip;
    long failures = 0;

    dut->reset_n = 0;
    dut->scan_en = 0;
    dut->stall = 0;
    dut->in_valid = 0;
    for (int i = 0; i < 4; i++)
        cycle();
    dut->reset_n = 1;

    // Every mantissa, one per cycle, exactly five cycles later
    const uint32_t first = 1u << 23;
    const uint32_t count = 1u << 23;
    for (uint32_t step = 0; step < count + 5; step++) {
        dut->in_valid = step < count;
        dut->in_mantissa = first + (step < count ? step : 0);
        dut->in_side = dut->in_mantissa;
        cycle();
        bool want = step >= 4 && step - 4 < count;
        if (dut->out_valid != want) {
            if (failures++ < 10)
                printf("valid %d at step %u\n", dut->out_valid, step);
            continue;
        }
        if (want) {
            uint32_t mantissa = first + step - 4;
            if (dut->out_recip != expected(mantissa) || dut->out_side != mantissa) {
                if (failures++ < 10)
                    printf("M %06x: got %06x side %06x, expected %06x\n", mantissa, dut->out_recip, dut->out_side,
                           expected(mantissa));
            }
        }
    }

    // Random valid and stall, results in order
    std::mt19937 random(1);
    std::deque<uint32_t> sent;
    long checked = 0;
    for (int step = 0; step < 200000; step++) {
        bool stall = (random() % 4) == 0;
        bool valid = (random() % 3) != 0;
        uint32_t mantissa = first + (random() % count);
        if (dut->out_valid && !stall) {
            uint32_t want = sent.front();
            sent.pop_front();
            checked++;
            if (dut->out_recip != expected(want) || dut->out_side != want) {
                if (failures++ < 10)
                    printf("stall run, M %06x: got %06x\n", want, dut->out_recip);
            }
        }
        dut->stall = stall;
        dut->in_valid = valid;
        dut->in_mantissa = mantissa;
        dut->in_side = mantissa;
        if (valid && !stall)
            sent.push_back(mantissa);
        cycle();
    }

    printf("%u mantissas exhaustive, %ld results under stalls, %ld failures\n", count, checked, failures);
    printf(failures ? "RECIP FAIL\n" : "RECIP PASS\n");
    delete dut;
    return failures ? 1 : 0;
}
