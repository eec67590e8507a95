// Three-valued, 64-way bit-parallel simulation and fault simulation of the circuit that dft/circuit.py builds.
// A signal is two bit planes, one for "is 1" and one for "is 0"; neither set is unknown. The capture fault
// simulation runs 64 patterns at once and follows each fault's difference through its fan-out by events. The
// chain test runs 63 faulty machines beside the good one in bit 0, cycle by cycle.

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstring>
#include <queue>
#include <thread>
#include <vector>

namespace {

enum { OP_CONST0, OP_CONST1, OP_CONSTX, OP_BUF, OP_NOT, OP_AND, OP_OR, OP_XOR };

struct Op {
  int code, out, a, b;
};

struct Model {
  int signals = 0;
  std::vector<Op> ops;
  std::vector<int> driver;                   // op that writes each signal, -1 for inputs
  std::vector<std::vector<int>> readers;     // ops that read each signal
  std::vector<int> observed;                 // signals compared at the end of a capture
  std::vector<char> is_observed;
  std::vector<int> states, nexts;            // flip-flop state and next-state signals, in pairs
  std::vector<uint64_t> one, zero;           // good values
  std::vector<uint64_t> fone, fzero;         // faulty values where stamp matches
  std::vector<int> stamp;
  int epoch = 0;
};

inline void eval(const Op& op, uint64_t a1, uint64_t a0, uint64_t b1, uint64_t b0, uint64_t& o1, uint64_t& o0) {
  switch (op.code) {
    case OP_CONST0: o1 = 0; o0 = ~0ull; break;
    case OP_CONST1: o1 = ~0ull; o0 = 0; break;
    case OP_CONSTX: o1 = 0; o0 = 0; break;
    case OP_BUF: o1 = a1; o0 = a0; break;
    case OP_NOT: o1 = a0; o0 = a1; break;
    case OP_AND: o1 = a1 & b1; o0 = a0 | b0; break;
    case OP_OR: o1 = a1 | b1; o0 = a0 & b0; break;
    default: o1 = (a1 & b0) | (a0 & b1); o0 = (a1 & b1) | (a0 & b0); break;
  }
}

void good_run(Model& m) {
  for (const Op& op : m.ops) {
    uint64_t a1 = 0, a0 = 0, b1 = 0, b0 = 0;
    if (op.a >= 0) { a1 = m.one[op.a]; a0 = m.zero[op.a]; }
    if (op.b >= 0) { b1 = m.one[op.b]; b0 = m.zero[op.b]; }
    eval(op, a1, a0, b1, b0, m.one[op.out], m.zero[op.out]);
  }
}

}  // namespace

extern "C" {

void* fs_create(int signals, int count, const int* ops, int observed_count, const int* observed, int flop_count,
                const int* states, const int* nexts) {
  Model* m = new Model;
  m->signals = signals;
  m->ops.resize(count);
  m->driver.assign(signals, -1);
  m->readers.resize(signals);
  for (int i = 0; i < count; i++) {
    m->ops[i] = Op{ops[4 * i], ops[4 * i + 1], ops[4 * i + 2], ops[4 * i + 3]};
    m->driver[m->ops[i].out] = i;
    if (m->ops[i].a >= 0) m->readers[m->ops[i].a].push_back(i);
    if (m->ops[i].b >= 0 && m->ops[i].b != m->ops[i].a) m->readers[m->ops[i].b].push_back(i);
  }
  m->observed.assign(observed, observed + observed_count);
  m->is_observed.assign(signals, 0);
  for (int s : m->observed) m->is_observed[s] = 1;
  m->states.assign(states, states + flop_count);
  m->nexts.assign(nexts, nexts + flop_count);
  m->one.assign(signals, 0);
  m->zero.assign(signals, 0);
  m->fone.assign(signals, 0);
  m->fzero.assign(signals, 0);
  m->stamp.assign(signals, -1);
  return m;
}

void fs_destroy(void* handle) { delete static_cast<Model*>(handle); }

// Good simulation of up to 64 patterns: values of the given input signals in, values of all signals out
void fs_good(void* handle, int input_count, const int* inputs, const uint64_t* in_one, const uint64_t* in_zero,
             uint64_t* out_one, uint64_t* out_zero) {
  Model& m = *static_cast<Model*>(handle);
  std::fill(m.one.begin(), m.one.end(), 0);
  std::fill(m.zero.begin(), m.zero.end(), 0);
  for (int i = 0; i < input_count; i++) {
    m.one[inputs[i]] = in_one[i];
    m.zero[inputs[i]] = in_zero[i];
  }
  good_run(m);
  std::memcpy(out_one, m.one.data(), sizeof(uint64_t) * m.signals);
  std::memcpy(out_zero, m.zero.data(), sizeof(uint64_t) * m.signals);
}

// Capture fault simulation of the patterns last given to fs_good. For each fault not yet detected (detected[i]
// == 0), its site is forced to its stuck value and the difference followed; a pattern detects it where an
// observed signal is known in both machines and differs. detected[i] gets 1 + the index of the first such
// pattern; patterns_used is an OR mask of first detections.
static uint64_t faults_impl(Model& m, int fault_count, const int* sites, const int* values, int* detected,
                            const uint64_t* init_one, const uint64_t* init_zero);

uint64_t fs_faults(void* handle, int fault_count, const int* sites, const int* values, int* detected) {
  return faults_impl(*static_cast<Model*>(handle), fault_count, sites, values, detected, nullptr, nullptr);
}

// Transition faults of launch on capture: the good values of the capture frame are those last given to fs_good, and
// init_one and init_zero are every signal's good values in the launch frame. A fault with value v (0 for
// slow-to-rise, 1 for slow-to-fall) is launched in a pattern where its site holds v in the launch frame and the
// opposite value in the capture frame; there the site keeps v through the capture, a stuck-at v of that frame, and
// the difference is followed to the observed signals. Patterns that do not launch it keep the good value at the site.
uint64_t fs_tfaults(void* handle, int fault_count, const int* sites, const int* values, int* detected,
                    const uint64_t* init_one, const uint64_t* init_zero) {
  return faults_impl(*static_cast<Model*>(handle), fault_count, sites, values, detected, init_one, init_zero);
}

static uint64_t faults_impl(Model& m, int fault_count, const int* sites, const int* values, int* detected,
                            const uint64_t* init_one, const uint64_t* init_zero) {
  uint64_t first_mask = 0;
  std::vector<int> touched;
  std::priority_queue<int, std::vector<int>, std::greater<int>> events;
  std::vector<char> queued(m.ops.size(), 0);
  for (int f = 0; f < fault_count; f++) {
    if (detected[f]) continue;
    int site = sites[f];
    uint64_t f1 = values[f] ? ~0ull : 0, f0 = values[f] ? 0 : ~0ull;
    uint64_t excited = values[f] ? m.zero[site] : m.one[site];
    if (init_one) {
      excited &= values[f] ? init_one[site] : init_zero[site];
      f1 = (f1 & excited) | (m.one[site] & ~excited);
      f0 = (f0 & excited) | (m.zero[site] & ~excited);
    }
    if (!excited) continue;
    m.epoch++;
    touched.clear();
    m.stamp[site] = m.epoch;
    m.fone[site] = f1;
    m.fzero[site] = f0;
    uint64_t hit = 0;
    if (m.is_observed[site]) hit |= (m.one[site] & f0) | (m.zero[site] & f1);
    for (int r : m.readers[site]) if (!queued[r]) { queued[r] = 1; events.push(r); touched.push_back(r); }
    while (!events.empty()) {
      int index = events.top();
      events.pop();
      const Op& op = m.ops[index];
      if (op.out == site) continue;
      uint64_t a1 = 0, a0 = 0, b1 = 0, b0 = 0;
      if (op.a >= 0) {
        bool fa = m.stamp[op.a] == m.epoch;
        a1 = fa ? m.fone[op.a] : m.one[op.a];
        a0 = fa ? m.fzero[op.a] : m.zero[op.a];
      }
      if (op.b >= 0) {
        bool fb = m.stamp[op.b] == m.epoch;
        b1 = fb ? m.fone[op.b] : m.one[op.b];
        b0 = fb ? m.fzero[op.b] : m.zero[op.b];
      }
      uint64_t o1, o0;
      eval(op, a1, a0, b1, b0, o1, o0);
      if (o1 == m.one[op.out] && o0 == m.zero[op.out]) continue;
      m.stamp[op.out] = m.epoch;
      m.fone[op.out] = o1;
      m.fzero[op.out] = o0;
      if (m.is_observed[op.out]) hit |= (m.one[op.out] & o0) | (m.zero[op.out] & o1);
      for (int r : m.readers[op.out]) if (!queued[r]) { queued[r] = 1; events.push(r); touched.push_back(r); }
    }
    for (int r : touched) queued[r] = 0;
    if (hit) {
      int first = __builtin_ctzll(hit);
      detected[f] = 1 + first;
      first_mask |= 1ull << first;
    }
  }
  return first_mask;
}

// Chain test: the good machine in bit 0 and up to 63 faulty ones in each group, run for the given cycles from an
// unknown state, or from all zeros or all ones. Each cycle sets the given inputs (one value for all machines), evaluates, compares the watched
// outputs with bit 0, and loads every flip-flop's next state. detected[i] gets 1 + the first cycle that shows
// fault i. Groups run on their own threads.
static void chain_group(const Model& m, int fault_count, const int* sites, const int* values, int input_count,
                        const int* inputs, int cycles, const uint8_t* stimulus, int watch_count, const int* watch,
                        int* detected, int start) {
  std::vector<uint64_t> one(m.signals, 0), zero(m.signals, 0);
  std::vector<int> force(m.signals, -1);
  std::vector<uint64_t> force1, force0;
  for (int f = 0; f < fault_count; f++) {
    int site = sites[f];
    if (force[site] < 0) {
      force[site] = static_cast<int>(force1.size());
      force1.push_back(0);
      force0.push_back(0);
    }
    uint64_t bit = 1ull << (f + 1);
    if (values[f]) force1[force[site]] |= bit; else force0[force[site]] |= bit;
  }
  auto apply = [&](int s) {
    int k = force[s];
    if (k < 0) return;
    uint64_t mask = force1[k] | force0[k];
    one[s] = (one[s] & ~mask) | force1[k];
    zero[s] = (zero[s] & ~mask) | force0[k];
  };
  // start: 0 unknown, 1 all zeros, 2 all ones
  std::vector<uint64_t> state1(m.states.size(), start == 2 ? ~0ull : 0);
  std::vector<uint64_t> state0(m.states.size(), start == 1 ? ~0ull : 0);
  for (int f = 0; f < fault_count; f++) detected[f] = 0;
  for (int cycle = 0; cycle < cycles; cycle++) {
    for (int i = 0; i < input_count; i++) {
      uint8_t v = stimulus[cycle * input_count + i];
      one[inputs[i]] = v == 1 ? ~0ull : 0;
      zero[inputs[i]] = v == 0 ? ~0ull : 0;
      apply(inputs[i]);
    }
    for (size_t k = 0; k < m.states.size(); k++) {
      one[m.states[k]] = state1[k];
      zero[m.states[k]] = state0[k];
    }
    for (const Op& op : m.ops) {
      uint64_t a1 = 0, a0 = 0, b1 = 0, b0 = 0;
      if (op.a >= 0) { a1 = one[op.a]; a0 = zero[op.a]; }
      if (op.b >= 0) { b1 = one[op.b]; b0 = zero[op.b]; }
      eval(op, a1, a0, b1, b0, one[op.out], zero[op.out]);
      if (force[op.out] >= 0) apply(op.out);
    }
    for (int w = 0; w < watch_count; w++) {
      int s = watch[w];
      uint64_t g1 = (one[s] & 1) ? ~0ull : 0, g0 = (zero[s] & 1) ? ~0ull : 0;
      uint64_t hit = ((g1 & zero[s]) | (g0 & one[s])) & ~1ull;
      while (hit) {
        int bit = __builtin_ctzll(hit);
        hit &= hit - 1;
        if (bit - 1 < fault_count && detected[bit - 1] <= 0) detected[bit - 1] = 1 + cycle;
      }
      // a faulty machine that shows an unknown value where the good one is known: -1, unless detected
      uint64_t unknown = (g1 | g0) & ~(one[s] | zero[s]) & ~1ull;
      while (unknown) {
        int bit = __builtin_ctzll(unknown);
        unknown &= unknown - 1;
        if (bit - 1 < fault_count && detected[bit - 1] == 0) detected[bit - 1] = -1;
      }
    }
    for (size_t k = 0; k < m.states.size(); k++) {
      state1[k] = one[m.nexts[k]];
      state0[k] = zero[m.nexts[k]];
    }
  }
}

void fs_chain(void* handle, int fault_count, const int* sites, const int* values, int input_count, const int* inputs,
              int cycles, const uint8_t* stimulus, int watch_count, const int* watch, int* detected, int threads,
              int start) {
  const Model& m = *static_cast<Model*>(handle);
  int groups = (fault_count + 62) / 63;
  std::atomic<int> next(0);
  std::vector<std::thread> pool;
  for (int t = 0; t < std::max(1, threads); t++) {
    pool.emplace_back([&]() {
      for (int g = next++; g < groups; g = next++) {
        int first = g * 63;
        int count = std::min(63, fault_count - first);
        chain_group(m, count, sites + first, values + first, input_count, inputs, cycles, stimulus, watch_count,
                    watch, detected + first, start);
      }
    });
  }
  for (auto& thread : pool) thread.join();
}

}  // extern "C"
