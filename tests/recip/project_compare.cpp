// Release 1.2's projection against the new one, cycle by cycle, on every output.
//
// project_compare MODE [COUNT] [SEED]
//   cases   every alignment distance from -4 to 40 for sc and tc with every face size, both signs, a mantissa with
//           and without bits below the cut, and the invalid flag, each with and without a stall behind it
//   random  COUNT million cycles of random inputs, stalls and resets
// Inputs are not limited to what the face select can give: any exponent pair, size, sign and side is driven, and
// the valid input and the stall take random values on every cycle. Registers start at zero, so every output is
// compared on every cycle; with +verilator+rand+reset+2 they start at random values and the data outputs are then
// compared only while the outputs are valid.
#include "Vtmu_project_pair.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

namespace {

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x2545F4914F6CDD1Dull) {}
  uint64_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  }
  uint32_t below(uint32_t limit) { return static_cast<uint32_t>(next() % limit); }
};

struct Input {
  bool valid = false;
  bool stall = false;
  bool reset = false;
  uint32_t recip = 0;
  uint32_t ma_exponent = 0;
  uint32_t sc = 0;
  uint32_t tc = 0;
  bool invalid = false;
  uint32_t log2_size = 0;
  uint32_t side = 0;
};

class Bench {
 public:
  explicit Bench(bool random_start) : random_start_(random_start) {
    context_->randReset(random_start ? 2 : 0);
    model_.reset(new Vtmu_project_pair(context_.get()));
    model_->clk = 0;
    model_->eval();
  }

  // One clock edge with these inputs; false on a mismatch
  bool step(const Input& input) {
    model_->reset_n = !input.reset;
    model_->stall = input.stall;
    model_->in_valid = input.valid;
    model_->in_recip = input.recip;
    model_->in_ma_exponent = input.ma_exponent;
    model_->in_sc = input.sc;
    model_->in_tc = input.tc;
    model_->in_invalid = input.invalid;
    model_->in_log2_size = input.log2_size;
    model_->in_side = input.side;
    model_->clk = 0;
    model_->eval();
    model_->clk = 1;
    model_->eval();
    cycles_++;
    if (model_->old_valid) valid_cycles_++;
    if (input.valid && !input.stall && !input.reset) count_distance(input);
    bool data = !random_start_ || model_->old_valid;
    bool same = model_->old_valid == model_->new_valid;
    if (data) {
      same = same && model_->old_u == model_->new_u && model_->old_v == model_->new_v &&
             model_->old_side == model_->new_side;
    }
    if (!same) {
      if (mismatches_ < 10) {
        std::printf("mismatch at cycle %llu: valid %d/%d u %05x/%05x v %05x/%05x side %08x/%08x\n",
                    static_cast<unsigned long long>(cycles_), model_->old_valid, model_->new_valid, model_->old_u,
                    model_->new_u, model_->old_v, model_->new_v, model_->old_side, model_->new_side);
      }
      mismatches_++;
    }
    return same;
  }

  // Shift bins, and the negative values whose bits below the cut are all zero (exact) or are set only in the 18
  // top bits of the product, where the stage 3 mask alone decides the sticky bit
  void count_distance(const Input& input) {
    uint32_t size = input.log2_size > 10 ? 10 : input.log2_size;
    for (uint32_t value : {input.sc, input.tc}) {
      int distance = static_cast<int>(input.ma_exponent) - static_cast<int>((value >> 23) & 0xff) + 10 -
                     static_cast<int>(size);
      int bin = distance < 0 ? 19 : (distance > 18 ? 18 : distance);
      distance_seen_[bin]++;
      uint32_t shift = (distance < 0 || distance > 17) ? 18 : static_cast<uint32_t>(distance);
      uint64_t mantissa = (((value >> 23) & 0xff) != 0 ? 0x800000u : 0) | (value & 0x7fffff);
      uint64_t product = mantissa * input.recip;
      uint64_t below_cut = product & ((1ull << (30 + shift)) - 1);
      if ((value >> 31) && !input.invalid && shift > 0 && shift < 18) {
        if (below_cut == 0 && ((product >> (30 + shift)) & 1)) exact_negative_++;
        if ((product & 0x3fffffff) == 0 && below_cut != 0) top_sticky_negative_++;
      }
    }
  }

  uint64_t cycles() const { return cycles_; }
  uint64_t valid_cycles() const { return valid_cycles_; }
  uint64_t mismatches() const { return mismatches_; }
  // Shifts 0 to 17, 18 or more, and negative distances, which wrap in the 5-bit shift
  uint64_t distance_seen(int bin) const { return distance_seen_[bin]; }
  uint64_t exact_negative() const { return exact_negative_; }
  uint64_t top_sticky_negative() const { return top_sticky_negative_; }

 private:
  std::unique_ptr<VerilatedContext> context_{new VerilatedContext};
  std::unique_ptr<Vtmu_project_pair> model_;
  bool random_start_;
  uint64_t cycles_ = 0;
  uint64_t valid_cycles_ = 0;
  uint64_t mismatches_ = 0;
  uint64_t distance_seen_[20] = {};
  uint64_t exact_negative_ = 0;
  uint64_t top_sticky_negative_ = 0;
};

uint32_t random_value(Random& random, uint32_t exponent) {
  uint32_t mantissa = static_cast<uint32_t>(random.next()) & 0x7fffff;
  switch (random.below(4)) {
    case 0: mantissa &= ~((1u << random.below(24)) - 1); break;
    case 1: mantissa |= 0x000fff; break;
    default: break;
  }
  return (random.below(2) << 31) | ((exponent & 0xff) << 23) | mantissa;
}

// A reciprocal with its top bit set, often with low bits clear so that products are exact
uint32_t random_recip(Random& random) {
  uint32_t recip = 0x800000 | (static_cast<uint32_t>(random.next()) & 0x7fffff);
  if (random.below(2) == 0) recip &= ~((1u << random.below(24)) - 1);
  return recip;
}

void drain(Bench& bench, Input input, int cycles) {
  input.valid = false;
  input.stall = false;
  input.reset = false;
  for (int cycle = 0; cycle < cycles; cycle++) bench.step(input);
}

void directed(Bench& bench, uint64_t seed) {
  Random random(seed);
  Input input;
  input.reset = true;
  bench.step(input);
  bench.step(input);
  input.reset = false;
  for (int distance = -4; distance <= 40; distance++) {
    for (uint32_t log2_size = 0; log2_size < 16; log2_size++) {
      for (int variant = 0; variant < 8; variant++) {
        uint32_t size = log2_size > 10 ? 10 : log2_size;
        uint32_t ma_exponent = 100 + random.below(40);
        int exponent = static_cast<int>(ma_exponent) + 10 - static_cast<int>(size) - distance;
        uint32_t sc_exponent = exponent < 0 ? 0 : (exponent > 255 ? 255 : static_cast<uint32_t>(exponent));
        input.valid = true;
        input.stall = false;
        input.ma_exponent = ma_exponent;
        input.log2_size = log2_size;
        input.recip = (variant & 1) ? 0xffffff : random_recip(random);
        input.sc = random_value(random, sc_exponent);
        input.tc = random_value(random, sc_exponent + random.below(3) - 1);
        if (variant & 2) input.sc &= 0xff800000;
        input.sc = (input.sc & 0x7fffffff) | ((variant & 4) ? 0x80000000u : 0);
        input.invalid = random.below(16) == 0;
        input.side = static_cast<uint32_t>(random.next()) & 0x3fffffff;
        bench.step(input);
        if (variant & 1) {
          input.stall = true;
          bench.step(input);
          input.valid = false;
          bench.step(input);
        }
      }
    }
  }
  drain(bench, input, 8);
}

void random_run(Bench& bench, uint64_t cycles, uint64_t seed) {
  Random random(seed);
  Input input;
  input.reset = true;
  bench.step(input);
  for (uint64_t cycle = 0; cycle < cycles; cycle++) {
    input.reset = random.below(20000) == 0;
    input.valid = random.below(4) != 0;
    input.stall = random.below(4) == 0;
    input.ma_exponent = random.below(8) == 0 ? random.below(256) : 100 + random.below(30);
    input.log2_size = random.below(16);
    input.recip = random.below(8) == 0 ? static_cast<uint32_t>(random.next()) & 0xffffff : random_recip(random);
    uint32_t sc_exponent = random.below(8) == 0 ? random.below(256) : input.ma_exponent - random.below(30);
    uint32_t tc_exponent = random.below(8) == 0 ? random.below(256) : input.ma_exponent - random.below(30);
    input.sc = random.below(16) == 0 ? 0 : random_value(random, sc_exponent);
    input.tc = random.below(16) == 0 ? 0 : random_value(random, tc_exponent);
    input.invalid = random.below(16) == 0;
    input.side = static_cast<uint32_t>(random.next()) & 0x3fffffff;
    bench.step(input);
  }
  drain(bench, input, 8);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bool random_start = false;
  int first = 1;
  for (int index = 1; index < argc; index++) {
    if (std::strcmp(argv[index], "+verilator+rand+reset+2") == 0) random_start = true;
  }
  while (first < argc && argv[first][0] == '+') first++;
  if (first >= argc) {
    std::printf("usage: project_compare cases|random [COUNT] [SEED]\n");
    return 2;
  }
  const char* mode = argv[first];
  uint64_t count = first + 1 < argc ? std::strtoull(argv[first + 1], nullptr, 10) : 1;
  uint64_t seed = first + 2 < argc ? std::strtoull(argv[first + 2], nullptr, 10) : 1;

  Bench bench(random_start);
  if (std::strcmp(mode, "cases") == 0) {
    directed(bench, seed);
  } else if (std::strcmp(mode, "random") == 0) {
    random_run(bench, count * 1000000, seed);
  } else {
    std::printf("project_compare: unknown mode %s\n", mode);
    return 2;
  }

  std::printf("distances seen (shift 0 to 17, 18 or more, negative):");
  bool every_distance = true;
  for (int bin = 0; bin < 20; bin++) {
    std::printf(" %llu", static_cast<unsigned long long>(bench.distance_seen(bin)));
    every_distance = every_distance && bench.distance_seen(bin) > 0;
  }
  std::printf("\nnegative values exact below the cut: %llu, with bits below the cut only in the top 18: %llu",
              static_cast<unsigned long long>(bench.exact_negative()),
              static_cast<unsigned long long>(bench.top_sticky_negative()));
  std::printf("\n%s: %llu cycles, %llu valid outputs, %llu mismatches, start %s\n", mode,
              static_cast<unsigned long long>(bench.cycles()), static_cast<unsigned long long>(bench.valid_cycles()),
              static_cast<unsigned long long>(bench.mismatches()), random_start ? "random" : "zero");
  if (bench.mismatches() != 0 || !every_distance || bench.valid_cycles() == 0 || bench.exact_negative() == 0 ||
      bench.top_sticky_negative() == 0) {
    std::printf("PROJECT-COMPARE FAIL\n");
    return 1;
  }
  std::printf("PROJECT-COMPARE PASS\n");
  return 0;
}
