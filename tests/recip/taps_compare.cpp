// Release 1.2's tap generator against the new one, cycle by cycle, on every output.
//
// taps_compare MODE [COUNT] [SEED]
//   cases   every face (0 to 7) with the sample at each corner, edge and the centre of the face, at sizes 1, 2, 16
//           and 1024 and at levels 0, 1 and the last, with the tap port ready, slow and blocked
//   random  COUNT million cycles of random samples, mostly close to the face edges, with random readiness and
//           resets
// The stall is the skid's full flag registered, as in the address pipeline, except in every eighth block of 4,096
// cycles of the random run, where it is random. Face, level and size are not limited to legal values. Registers start
// at zero, so every output is compared on every cycle; with +verilator+rand+reset+2 they start at random values and
// the tap fields are then compared only while tap_valid is high.
#include "Vtmu_tap_gen_pair.h"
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
  bool reset = false;
  bool random_stall = false;
  bool stall = false;
  bool ready = true;
  uint32_t face = 0;
  uint32_t u = 0;
  uint32_t v = 0;
  uint32_t level = 0;
  uint32_t log2_size = 0;
  uint32_t desc = 0;
};

class Bench {
 public:
  explicit Bench(bool random_start) : random_start_(random_start) {
    context_->randReset(random_start ? 2 : 0);
    model_.reset(new Vtmu_tap_gen_pair(context_.get()));
    model_->clk = 0;
    model_->eval();
  }

  // One clock edge with these inputs; false on a mismatch
  bool step(const Input& input) {
    model_->reset_n = !input.reset;
    model_->stall = input.random_stall ? input.stall : stall_;
    model_->in_valid = input.valid;
    model_->in_face = input.face;
    model_->in_u = input.u;
    model_->in_v = input.v;
    model_->in_level = input.level;
    model_->in_log2_size = input.log2_size;
    model_->in_desc = input.desc;
    model_->tap_ready = input.ready;
    model_->clk = 0;
    model_->eval();
    bool skid_full_next = model_->old_skid_full_next;
    bool same_before = model_->old_skid_full_next == model_->new_skid_full_next;
    model_->clk = 1;
    model_->eval();
    stall_ = input.reset ? false : skid_full_next;
    cycles_++;
    bool valid = model_->old_tap_valid;
    if (valid) {
      taps_out_++;
      bool two_faces = false;
      for (int lane = 0; lane < 4; lane++) {
        if ((model_->old_tap_missing >> lane) & 1) missing_++;
        two_faces = two_faces || ((model_->old_tap_face >> (3 * lane)) & 7) != (model_->old_tap_face & 7);
      }
      if (two_faces) remapped_++;
    }
    if (model_->old_skid_full_next) full_++;
    bool data = !random_start_ || valid;
    bool same = same_before && model_->old_tap_valid == model_->new_tap_valid &&
                model_->old_skid_full_next == model_->new_skid_full_next;
    if (data) {
      same = same && model_->old_tap_face == model_->new_tap_face && model_->old_tap_x == model_->new_tap_x &&
             model_->old_tap_y == model_->new_tap_y && model_->old_tap_level == model_->new_tap_level &&
             model_->old_tap_frac_x == model_->new_tap_frac_x && model_->old_tap_frac_y == model_->new_tap_frac_y &&
             model_->old_tap_missing == model_->new_tap_missing && model_->old_tap_desc == model_->new_tap_desc;
    }
    if (!same) {
      if (mismatches_ < 10) {
        std::printf("mismatch at cycle %llu: valid %d/%d face %03x/%03x x %010llx/%010llx y %010llx/%010llx "
                    "missing %x/%x\n",
                    static_cast<unsigned long long>(cycles_), model_->old_tap_valid, model_->new_tap_valid,
                    model_->old_tap_face, model_->new_tap_face, static_cast<unsigned long long>(model_->old_tap_x),
                    static_cast<unsigned long long>(model_->new_tap_x),
                    static_cast<unsigned long long>(model_->old_tap_y),
                    static_cast<unsigned long long>(model_->new_tap_y), model_->old_tap_missing,
                    model_->new_tap_missing);
      }
      mismatches_++;
    }
    return same;
  }

  uint64_t cycles() const { return cycles_; }
  uint64_t taps_out() const { return taps_out_; }
  uint64_t missing() const { return missing_; }
  uint64_t remapped() const { return remapped_; }
  uint64_t full() const { return full_; }
  uint64_t mismatches() const { return mismatches_; }

 private:
  std::unique_ptr<VerilatedContext> context_{new VerilatedContext};
  std::unique_ptr<Vtmu_tap_gen_pair> model_;
  bool random_start_;
  bool stall_ = false;
  uint64_t cycles_ = 0;
  uint64_t taps_out_ = 0;
  uint64_t missing_ = 0;
  uint64_t remapped_ = 0;
  uint64_t full_ = 0;
  uint64_t mismatches_ = 0;
};

// A level-0 coordinate near the low edge, the high edge or anywhere on a face of 2^size texels, seen at this level
uint32_t coordinate(Random& random, uint32_t log2_size, uint32_t level, int place) {
  uint32_t span = 1u << (log2_size + 8);
  uint32_t texel = 1u << (level + 8);
  uint32_t value;
  if (place == 0) {
    value = random.below(2 * texel);
  } else if (place == 2) {
    value = span - 1 - random.below(2 * texel);
  } else {
    value = random.below(span);
  }
  return value & 0x3ffff;
}

void drain(Bench& bench, Input input, int cycles) {
  input.valid = false;
  input.ready = true;
  input.reset = false;
  input.random_stall = false;
  for (int cycle = 0; cycle < cycles; cycle++) bench.step(input);
}

void directed(Bench& bench, uint64_t seed) {
  Random random(seed);
  Input input;
  input.reset = true;
  bench.step(input);
  bench.step(input);
  input.reset = false;
  const uint32_t sizes[] = {0, 1, 4, 10};
  for (int readiness = 0; readiness < 3; readiness++) {
    for (uint32_t face = 0; face < 8; face++) {
      for (uint32_t log2_size : sizes) {
        for (uint32_t level : {0u, 1u, log2_size}) {
          if (level > log2_size) continue;
          for (int place_u = 0; place_u < 3; place_u++) {
            for (int place_v = 0; place_v < 3; place_v++) {
              input.valid = true;
              input.face = face;
              input.log2_size = log2_size;
              input.level = level;
              input.u = coordinate(random, log2_size, level, place_u);
              input.v = coordinate(random, log2_size, level, place_v);
              input.desc = random.below(16);
              input.ready = readiness == 0 ? true : (readiness == 1 ? random.below(2) == 0 : false);
              bench.step(input);
              if (readiness == 2 && random.below(4) == 0) {
                input.valid = false;
                input.ready = true;
                bench.step(input);
              }
            }
          }
        }
      }
    }
    drain(bench, input, 16);
  }
}

void random_run(Bench& bench, uint64_t cycles, uint64_t seed) {
  Random random(seed);
  Input input;
  input.reset = true;
  bench.step(input);
  for (uint64_t cycle = 0; cycle < cycles; cycle++) {
    input.reset = random.below(20000) == 0;
    input.random_stall = ((cycle >> 12) & 7) == 7;
    input.stall = random.below(4) == 0;
    input.valid = random.below(4) != 0;
    input.ready = random.below(3) != 0;
    input.face = random.below(16) == 0 ? random.below(8) : random.below(6);
    input.log2_size = random.below(16) == 0 ? random.below(16) : random.below(11);
    input.level = random.below(16) == 0 ? random.below(16) : random.below(input.log2_size + 1);
    if (input.level > input.log2_size && input.log2_size <= 10) {
      input.u = static_cast<uint32_t>(random.next()) & 0x3ffff;
      input.v = static_cast<uint32_t>(random.next()) & 0x3ffff;
    } else {
      uint32_t size = input.log2_size > 10 ? 10 : input.log2_size;
      uint32_t level = input.level > size ? size : input.level;
      input.u = coordinate(random, size, level, random.below(3));
      input.v = coordinate(random, size, level, random.below(3));
    }
    input.desc = random.below(16);
    bench.step(input);
  }
  drain(bench, input, 16);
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
    std::printf("usage: taps_compare cases|random [COUNT] [SEED]\n");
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
    std::printf("taps_compare: unknown mode %s\n", mode);
    return 2;
  }

  std::printf("%s: %llu cycles, %llu tap sets out, %llu taps missing, %llu across a seam, %llu cycles full, "
              "%llu mismatches, start %s\n",
              mode, static_cast<unsigned long long>(bench.cycles()), static_cast<unsigned long long>(bench.taps_out()),
              static_cast<unsigned long long>(bench.missing()), static_cast<unsigned long long>(bench.remapped()),
              static_cast<unsigned long long>(bench.full()), static_cast<unsigned long long>(bench.mismatches()),
              random_start ? "random" : "zero");
  if (bench.mismatches() != 0 || bench.taps_out() == 0 || bench.missing() == 0 || bench.remapped() == 0 ||
      bench.full() == 0) {
    std::printf("TAPS-COMPARE FAIL\n");
    return 1;
  }
  std::printf("TAPS-COMPARE PASS\n");
  return 0;
}
