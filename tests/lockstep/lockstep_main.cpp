// ============================================================================
// lockstep_main.cpp  Seeded random stimulus of the lockstep pair
// ============================================================================
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <vector>

#include "Vlockstep_top.h"
#include "verilated.h"

namespace {

// ============================================================================
// Clocks and sizes
// ============================================================================

// Times are in femtoseconds, the precision the model is built with
constexpr uint64_t PS = 1000;
constexpr uint64_t NS = 1000 * PS;
constexpr uint64_t US = 1000 * NS;
constexpr uint64_t CORE_PERIOD = 909 * PS;
constexpr uint64_t BUS_PERIOD = 1017250;
constexpr uint64_t RING_PERIOD = 10 * NS;

constexpr int LANES = 3;
constexpr int BANDS = 4;
constexpr int RX_WIDTH = 14;

// Contract of at most 8 samples of a band in any 64 core cycles, and the
// band rate of 122.88 MS/s as a fraction of the core clock
constexpr int CONTRACT_SAMPLES = 8;
constexpr uint64_t RATE_ONE = 100000000;
constexpr uint64_t RATE_STEP = 909 * 12288;

// Ring cycles a transfer may wait for ring_pready
constexpr int RING_BOUND = 64;

// Minimum reset lengths, given on the command line
int core_reset_minimum = 16;
int ring_reset_minimum = 4;

// More unmapped addresses, each read and written among the error accesses
std::vector<uint16_t> unmapped_addresses;

constexpr uint16_t A_ID = 0x0000;
constexpr uint16_t A_LANE_EN = 0x0004;
constexpr uint16_t A_FRAME_COUNT = 0x0008;
constexpr uint16_t A_STATUS = 0x000C;
constexpr uint16_t A_DISCARD = 0x0010;
constexpr uint16_t A_SHIFT = 0x0100;
constexpr uint16_t A_FREQ = 0x0110;

uint16_t shift_address(int lane) { return A_SHIFT + 64 * lane; }
uint16_t freq_address(int lane, int band) { return A_FREQ + 64 * lane + 4 * band; }
uint16_t entry_address(int lane, int entry) { return 0x1000 * (lane + 1) + 8 * entry; }

// ============================================================================
// Random numbers
// ============================================================================

class Random {
  public:
    explicit Random(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ULL + 0xD1B54A32D192ED03ULL) {
        for (int k = 0; k < 4; k++) next();
    }
    uint64_t next() {
        state_ ^= state_ << 13;
        state_ ^= state_ >> 7;
        state_ ^= state_ << 17;
        return state_;
    }
    uint32_t word() { return static_cast<uint32_t>(next() >> 32); }
    int range(int low, int high) { return low + static_cast<int>(next() % static_cast<uint64_t>(high - low + 1)); }
    bool chance(double probability) { return static_cast<double>(next() >> 11) * 0x1.0p-53 < probability; }

  private:
    uint64_t state_;
};

// ============================================================================
// Pending asynchronous events
// ============================================================================

enum class Action { core_assert, core_release, ring_assert, ring_release, ring_due };

struct Pending {
    uint64_t time;
    Action action;
    int length;
};

struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vlockstep_top> top;
    Random random;
    uint64_t now = 0;
    std::vector<Pending> pending;
    int core_reset_edges = -1;
    int ring_reset_edges = -1;

    explicit Harness(uint64_t seed) : random(seed) {}

    void eval() {
        context->time(now);
        top->eval();
    }
    void schedule(uint64_t time, Action action, int length = 0) { pending.push_back({time, action, length}); }
    void assert_core(int edges) {
        top->core_rst_n = 0;
        core_reset_edges = edges;
    }
    void assert_ring(int edges) {
        top->ring_rst_n = 0;
        ring_reset_edges = edges;
    }
};

// Lengths in rising edges of the reset's own clock while it is asserted
int core_reset_length(Random& random, bool at_minimum) {
    return at_minimum ? core_reset_minimum : random.range(core_reset_minimum + 1, 3 * core_reset_minimum);
}

int ring_reset_length(Random& random, bool at_minimum) {
    return at_minimum ? ring_reset_minimum : random.range(ring_reset_minimum + 1, 2 * ring_reset_minimum);
}

// ============================================================================
// Core domain: RX samples and frame timer
// ============================================================================

enum class Traffic { idle, rate, burst, above, overload, drain };

class CoreDriver {
  public:
    explicit CoreDriver(Harness& harness) : harness_(harness), random_(harness.random) {
        for (int b = 0; b < BANDS; b++) {
            history_[b] = 0;
            accumulator_[b] = 0;
            phase_[b] = 0.0;
            step_[b] = 0.0;
        }
        next_frame_ = random_.range(2000, 4000);
        next_strobe_ = next_frame_ + random_.range(300, 900);
    }

    // Runs after the rising edge has been evaluated
    void edge() {
        Vlockstep_top& top = *harness_.top;
        cycle_++;

        // Core reset, released a little after its last edge
        if (harness_.core_reset_edges > 0 && !top.core_rst_n && --harness_.core_reset_edges == 0) {
            harness_.schedule(harness_.now + random_.range(1, 400) * PS, Action::core_release);
        }

        if (cycle_ >= traffic_end_) next_traffic();
        if (traffic_ == Traffic::above || traffic_ == Traffic::overload || traffic_ == Traffic::drain) {
            assertions_off_cycles_++;
        }

        // RX samples, junk on the bands that are not valid
        uint64_t data_i = 0;
        uint64_t data_q = 0;
        uint32_t valid = 0;
        for (int b = 0; b < BANDS; b++) {
            bool take = want_sample(b);
            int value_i = 0;
            int value_q = 0;
            if (take) {
                sample(b, value_i, value_q);
            } else {
                value_i = static_cast<int>(random_.word());
                value_q = static_cast<int>(random_.word());
            }
            history_[b] = (history_[b] << 1) | (take ? 1 : 0);
            valid |= (take ? 1u : 0u) << b;
            data_i |= static_cast<uint64_t>(value_i & 0x3FFF) << (RX_WIDTH * b);
            data_q |= static_cast<uint64_t>(value_q & 0x3FFF) << (RX_WIDTH * b);
        }
        top.rx_valid = valid;
        top.rx_i = data_i;
        top.rx_q = data_q;

        strobe(top);
    }

    uint64_t assertions_off_cycles() const { return assertions_off_cycles_; }
    uint64_t segments() const { return segments_; }

  private:
    void next_traffic() {
        if (traffic_ == Traffic::above || traffic_ == Traffic::overload) {
            traffic_ = Traffic::drain;
            traffic_end_ = cycle_ + random_.range(800, 1200);
            return;
        }
        if (traffic_ == Traffic::drain) harness_.context->assertOn(true);
        int pick = random_.range(0, 99);
        int length = random_.range(2000, 12000);
        if (pick < 40) {
            traffic_ = Traffic::rate;
        } else if (pick < 60) {
            traffic_ = Traffic::burst;
        } else if (pick < 70) {
            traffic_ = Traffic::idle;
            length = random_.range(500, 3000);
        } else if (pick < 85) {
            traffic_ = Traffic::above;
            length = random_.range(600, 4000);
        } else {
            traffic_ = Traffic::overload;
            length = random_.range(300, 2500);
        }

        // The MAC queue's assertion stops the run at the first dropped
        // output, so assertions are off from here to the end of the drain.
        if (traffic_ == Traffic::above || traffic_ == Traffic::overload) harness_.context->assertOn(false);

        traffic_end_ = cycle_ + length;
        burst_phase_ = random_.range(0, 63);
        tones_ = random_.chance(0.6);
        for (int b = 0; b < BANDS; b++) {
            accumulator_[b] = random_.next() % RATE_ONE;
            amplitude_[b] = random_.range(200, 7000);
            step_[b] = (random_.range(-1000, 1000) / 1000.0) * 0.2;
            noise_[b] = random_.range(0, 300);
        }
        segments_++;
    }

    // Valid of band b in this cycle. The contract modes never let a band
    // exceed 8 samples in 64 cycles, across segment boundaries too.
    bool want_sample(int b) {
        bool contract_room = __builtin_popcountll(history_[b] & 0x7FFFFFFFFFFFFFFFULL) < CONTRACT_SAMPLES;
        switch (traffic_) {
            case Traffic::rate:
                accumulator_[b] += RATE_STEP;
                if (accumulator_[b] >= RATE_ONE) {
                    accumulator_[b] -= RATE_ONE;
                    return contract_room;
                }
                return false;
            case Traffic::burst:
                return (cycle_ + burst_phase_) % 64 < CONTRACT_SAMPLES && contract_room;
            case Traffic::above:
                return random_.chance(0.33);
            case Traffic::overload:
                return true;
            default:
                return false;
        }
    }

    void sample(int b, int& value_i, int& value_q) {
        if (!tones_) {
            value_i = static_cast<int>(random_.word());
            value_q = static_cast<int>(random_.word());
            return;
        }
        phase_[b] += step_[b];
        double noise_i = noise_[b] ? random_.range(-noise_[b], noise_[b]) : 0;
        double noise_q = noise_[b] ? random_.range(-noise_[b], noise_[b]) : 0;
        value_i = std::clamp(static_cast<int>(std::lround(amplitude_[b] * std::cos(phase_[b]) + noise_i)), -8192, 8191);
        value_q = std::clamp(static_cast<int>(std::lround(amplitude_[b] * std::sin(phase_[b]) + noise_q)), -8192, 8191);
    }

    // Bin strobes at least 4 cycles apart, a frame start every few
    // thousand cycles, and now and then a second frame start 1 to 3
    // cycles after the first, closer than the spacing rule allows.
    void strobe(Vlockstep_top& top) {
        bool spaced = cycle_ >= last_strobe_ + 4;
        int bin = -1;
        if (close_at_ != 0 && cycle_ == close_at_) {
            bin = random_.chance(0.7) ? 0 : random_.range(1, 3);
            close_at_ = 0;
        } else if (cycle_ >= next_frame_ && spaced) {
            bin = 0;
            next_frame_ = cycle_ + random_.range(3000, 15000);
            if (random_.chance(0.05)) close_at_ = cycle_ + random_.range(1, 3);
        } else if (cycle_ >= next_strobe_ && spaced) {
            bin = random_.chance(0.9) ? random_.range(1, 3) : random_.range(1, 63);
            next_strobe_ = cycle_ + random_.range(150, 1500);
        }
        if (bin >= 0) {
            top.frm_strobe = 1;
            top.frm_bin = bin;
            last_strobe_ = cycle_;
        } else {
            top.frm_strobe = 0;
            top.frm_bin = random_.range(0, 63);
        }
    }

    Harness& harness_;
    Random& random_;
    uint64_t cycle_ = 0;
    Traffic traffic_ = Traffic::idle;
    uint64_t traffic_end_ = 1000;
    uint64_t segments_ = 0;
    uint64_t assertions_off_cycles_ = 0;
    uint64_t history_[BANDS];
    uint64_t accumulator_[BANDS];
    double phase_[BANDS];
    double step_[BANDS];
    int amplitude_[BANDS] = {0, 0, 0, 0};
    int noise_[BANDS] = {0, 0, 0, 0};
    int burst_phase_ = 0;
    bool tones_ = false;
    uint64_t next_frame_ = 0;
    uint64_t next_strobe_ = 0;
    uint64_t last_strobe_ = 0;
    uint64_t close_at_ = 0;
};

// ============================================================================
// Ring domain: APB master
// ============================================================================

struct Transfer {
    bool write;
    uint16_t address;
    uint32_t data;
};

class RingDriver {
  public:
    explicit RingDriver(Harness& harness) : harness_(harness), random_(harness.random) {}

    // Runs after the rising edge has been evaluated, with the outputs that
    // the master sampled at that edge
    void edge(bool pready, bool pslverr, uint32_t prdata) {
        Vlockstep_top& top = *harness_.top;
        top.scan_in = random_.range(0, 255);

        // Ring reset, released a little after its last edge
        if (harness_.ring_reset_edges > 0 && !top.ring_rst_n && --harness_.ring_reset_edges == 0) {
            harness_.schedule(harness_.now + random_.range(1, 4900) * PS, Action::ring_release);
        }

        // After a core reset the configuration is lost, so it is written again
        if (!top.core_rst_n) {
            lane_shadow_ = 0;
            core_was_reset_ = true;
        } else if (core_was_reset_) {
            core_was_reset_ = false;
            configure();
        }

        // The master is held in reset with the ring node, and starts an
        // access in the first cycle after the reset ends
        if (!top.ring_rst_n) {
            if (state_ != State::idle) abandoned_++;
            state_ = State::idle;
            gap_ = 0;
            idle(top);
            return;
        }

        if (state_ == State::access) {
            if (pready) {
                complete(pslverr, prdata);
                state_ = State::idle;
                gap_ = long_gap_ ? long_gap_ : random_.chance(0.6) ? 0 : random_.range(1, 2);
                long_gap_ = 0;
            } else if (++wait_ > RING_BOUND) {
                timeouts_++;
                state_ = State::idle;
                gap_ = 0;
            }
        } else if (state_ == State::setup) {
            top.ring_penable = 1;
            state_ = State::access;
            wait_ = 0;
            return;
        }

        if (state_ == State::idle) {
            if (gap_ > 0) {
                gap_--;
                idle(top);
            } else {
                start(top, next_transfer());
            }
        }
    }

    // A ring reset alone is placed inside a transfer
    bool in_transfer() const { return state_ != State::idle; }

    // Reset values first, then the configuration
    void configure() {
        int lane = random_.range(0, LANES - 1);
        int band = random_.range(0, BANDS - 1);
        queue_.push_back({false, A_LANE_EN, 0});
        queue_.push_back({false, freq_address(lane, band), 0});
        queue_.push_back({false, shift_address(lane), 0});
        queue_.push_back({false, A_STATUS, 0});
        queue_.push_back({false, A_FRAME_COUNT, 0});
        queue_.push_back({false, static_cast<uint16_t>(A_DISCARD + 4 * lane), 0});
        queue_.push_back({false, static_cast<uint16_t>(entry_address(lane, 0) + 4), 0});
        queue_.push_back({false, entry_address(lane, band * 64 + busy_bin()), 0});
        for (int l = 0; l < LANES; l++) {
            for (int b = 0; b < BANDS; b++) queue_.push_back({true, freq_address(l, b), frequency()});
            queue_.push_back({true, shift_address(l), static_cast<uint32_t>(random_.range(0, 8))});
        }
        queue_.push_back({true, A_LANE_EN, random_.chance(0.7) ? 7u : static_cast<uint32_t>(random_.range(1, 7))});
        queue_.push_back({false, A_ID, 0});
    }

    uint64_t transfers() const { return transfers_; }
    uint64_t timeouts() const { return timeouts_; }
    uint64_t abandoned() const { return abandoned_; }
    bool lanes_ok() const { return lanes_ok_; }

  private:
    enum class State { idle, setup, access };

    void idle(Vlockstep_top& top) {
        top.ring_psel = 0;
        top.ring_penable = 0;
        top.ring_pwrite = 0;
        top.ring_pwdata = random_.word();
    }

    void start(Vlockstep_top& top, const Transfer& transfer) {
        top.ring_psel = 1;
        top.ring_penable = 0;
        top.ring_pwrite = transfer.write;
        top.ring_paddr = transfer.address;
        top.ring_pwdata = transfer.write ? transfer.data : random_.word();
        current_ = transfer;
        state_ = State::setup;
    }

    void complete(bool pslverr, uint32_t prdata) {
        transfers_++;
        if (pslverr) return;
        if (current_.write && current_.address == A_LANE_EN) lane_shadow_ = current_.data & 7;
        if (!current_.write && current_.address == A_ID && (prdata & 0xFF) != LANES) {
            std::printf("lockstep random: ID reads 0x%08x, the driver is written for %d lanes\n", prdata, LANES);
            lanes_ok_ = false;
        }
    }

    uint32_t frequency() {
        return random_.chance(0.5) ? random_.word() : static_cast<uint32_t>(random_.range(-400000, 400000)) << 10;
    }

    int busy_bin() { return random_.chance(0.9) ? random_.range(0, 3) : random_.range(0, 63); }

    Transfer next_transfer() {
        if (!queue_.empty()) {
            Transfer transfer = queue_.front();
            queue_.pop_front();
            return transfer;
        }
        int pick = random_.range(0, 99);
        int lane = random_.range(0, LANES - 1);
        int band = random_.range(0, BANDS - 1);
        if (pick < 30) {
            int entry = band * 64 + busy_bin();
            queue_.push_back({false, static_cast<uint16_t>(entry_address(lane, entry) + 4), 0});
            return {false, entry_address(lane, entry), 0};
        }
        if (pick < 38) {
            queue_.push_back({false, entry_address(lane, band * 64), 0});
            for (int bin = 0; bin < 4; bin++) {
                if (bin > 0) queue_.push_back({false, entry_address(lane, band * 64 + bin), 0});
                queue_.push_back({false, static_cast<uint16_t>(entry_address(lane, band * 64 + bin) + 4), 0});
            }
            queue_.push_back({false, A_FRAME_COUNT, 0});
            return {false, A_FRAME_COUNT, 0};
        }
        if (pick < 53) {
            static const uint16_t registers[] = {A_ID, A_LANE_EN, A_FRAME_COUNT, A_STATUS, A_STATUS};
            int which = random_.range(0, 7);
            if (which < 5) return {false, registers[which], 0};
            if (which == 5) return {false, static_cast<uint16_t>(A_DISCARD + 4 * lane), 0};
            if (which == 6) return {false, shift_address(lane), 0};
            return {false, freq_address(lane, band), 0};
        }
        if (pick < 65) {
            uint32_t value = lane_shadow_ ^ (1u << lane);
            if (lane_shadow_ == 0) value = 7;
            if (random_.chance(0.2)) value = random_.word();
            return {true, A_LANE_EN, value};
        }
        if (pick < 75) return {true, freq_address(lane, band), frequency()};
        if (pick < 80) return {true, shift_address(lane), static_cast<uint32_t>(random_.range(0, 15))};
        if (pick < 86) {
            static const uint32_t clears[] = {0x0000000F, 0x00000700, 0x00070000, 0xFFFFFFFF, 0x00000000, 0x00000001,
                                              0x00000100, 0x00010000};
            return {true, A_STATUS, clears[random_.range(0, 7)]};
        }
        if (pick < 90) {
            static const Transfer errors[] = {{false, 0x0020, 0}, {true, 0x0020, 1}, {false, 0x1800, 0},
                                              {false, 0x4000, 0}, {false, 0xFFFC, 0}, {false, 0x0001, 0},
                                              {true, 0x0006, 7}, {false, 0x1002, 0}, {true, A_ID, 0},
                                              {true, A_FRAME_COUNT, 0}, {true, 0x1000, 0}};
            int count = static_cast<int>(unmapped_addresses.size());
            int which = random_.range(0, count ? 10 + 2 * count : 10);
            Transfer transfer = which < 11 ? errors[which]
                                           : Transfer{(which - 11) % 2 == 1, unmapped_addresses[(which - 11) / 2], 0};
            transfer.data = random_.word();
            return transfer;
        }
        if (pick < 92) return {false, static_cast<uint16_t>(entry_address(lane, band * 64) + 4), 0};
        long_gap_ = random_.range(5, 40);
        return {false, A_FRAME_COUNT, 0};
    }

    Harness& harness_;
    Random& random_;
    State state_ = State::idle;
    int gap_ = 0;
    int long_gap_ = 0;
    int wait_ = 0;
    Transfer current_ = {false, 0, 0};
    std::deque<Transfer> queue_;
    uint32_t lane_shadow_ = 0;
    bool core_was_reset_ = true;
    bool lanes_ok_ = true;
    uint64_t transfers_ = 0;
    uint64_t timeouts_ = 0;
    uint64_t abandoned_ = 0;
};

// ============================================================================
// Bus domain
// ============================================================================

void bus_edge(Harness& harness) {
    Vlockstep_top& top = *harness.top;
    for (int word = 0; word < 8; word++) top.txb_in_data[word] = harness.random.word();
    top.txb_in_valid = harness.random.chance(0.5);
}

// ============================================================================
// Reset plan
// ============================================================================

// Core resets alone, ring resets alone inside a transfer, and both
// together, one to a slot of the run
enum class ResetKind { core, ring, both };

void plan_resets(Harness& harness, uint64_t start, uint64_t end, int each) {
    Random& random = harness.random;
    if (end <= start) return;
    std::vector<ResetKind> kinds;
    for (int k = 0; k < each; k++) {
        kinds.push_back(ResetKind::core);
        kinds.push_back(ResetKind::ring);
        kinds.push_back(ResetKind::both);
    }
    for (size_t k = kinds.size() - 1; k > 0; k--) std::swap(kinds[k], kinds[random.next() % (k + 1)]);
    uint64_t slot = (end - start) / kinds.size();
    bool first[3] = {true, true, true};
    for (size_t k = 0; k < kinds.size(); k++) {
        int index = static_cast<int>(kinds[k]);
        uint64_t time = start + k * slot + slot / 4 + random.next() % (slot / 2);
        int core_length = core_reset_length(random, first[index]);
        int ring_length = ring_reset_length(random, first[index]);
        first[index] = false;
        switch (kinds[k]) {
            case ResetKind::core:
                harness.schedule(time, Action::core_assert, core_length);
                break;
            case ResetKind::ring:
                harness.schedule(time, Action::ring_due, ring_length);
                break;
            case ResetKind::both:
                // Either order, and the second always inside the first
                if (random.chance(0.5)) {
                    harness.schedule(time, Action::core_assert, core_length);
                    harness.schedule(time + random.range(1, core_length * 900) * PS, Action::ring_assert, ring_length);
                } else {
                    harness.schedule(time, Action::ring_assert, ring_length);
                    harness.schedule(time + random.range(1, 30000) * PS, Action::core_assert, core_length);
                }
                break;
        }
    }
}

}  // namespace

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
    uint64_t seed = 1;
    double run_us = 400.0;
    int resets_each = 2;
    std::vector<char*> passed;
    passed.push_back(argv[0]);
    for (int k = 1; k < argc; k++) {
        if (!std::strcmp(argv[k], "--seed") && k + 1 < argc) {
            seed = std::strtoull(argv[++k], nullptr, 10);
        } else if (!std::strcmp(argv[k], "--time-us") && k + 1 < argc) {
            run_us = std::atof(argv[++k]);
        } else if (!std::strcmp(argv[k], "--core-reset-min") && k + 1 < argc) {
            core_reset_minimum = std::atoi(argv[++k]);
        } else if (!std::strcmp(argv[k], "--ring-reset-min") && k + 1 < argc) {
            ring_reset_minimum = std::atoi(argv[++k]);
        } else if (!std::strcmp(argv[k], "--resets") && k + 1 < argc) {
            resets_each = std::atoi(argv[++k]);
        } else if (!std::strcmp(argv[k], "--unmapped") && k + 1 < argc) {
            for (char* item = std::strtok(argv[++k], ","); item; item = std::strtok(nullptr, ",")) {
                unmapped_addresses.push_back(static_cast<uint16_t>(std::strtoul(item, nullptr, 0)));
            }
        } else {
            passed.push_back(argv[k]);
        }
    }
    auto wall_start = std::chrono::steady_clock::now();

    Harness harness(seed);
    harness.context = std::make_unique<VerilatedContext>();
    harness.context->commandArgs(static_cast<int>(passed.size()), passed.data());
    harness.top = std::make_unique<Vlockstep_top>(harness.context.get(), "lockstep_top");
    Vlockstep_top& top = *harness.top;
    Random& random = harness.random;
    uint64_t end = static_cast<uint64_t>(run_us * US);

    // Both resets from time zero, released as the testbench does
    top.core_clk = 0;
    top.bus_clk = 0;
    top.ring_clk = 0;
    top.core_rst_n = 0;
    top.ring_rst_n = 0;
    top.rx_valid = 0;
    top.frm_strobe = 0;
    top.ring_psel = 0;
    top.ring_penable = 0;
    top.scan_en = 0;
    top.scan_mode = 0;
    harness.eval();
    harness.core_reset_edges = random.range(core_reset_minimum, 2 * core_reset_minimum);
    harness.ring_reset_edges = random.range(ring_reset_minimum, 2 * ring_reset_minimum);

    CoreDriver core(harness);
    RingDriver ring(harness);

    plan_resets(harness, 30 * US, end > 50 * US ? end - 20 * US : 0, resets_each);
    int ring_reset_due = 0;

    // Clock edges, first rising edges at random phases
    struct Clock {
        uint64_t half_low;
        uint64_t half_high;
        uint64_t next;
        bool level;
    };
    Clock core_clock = {CORE_PERIOD / 2, CORE_PERIOD - CORE_PERIOD / 2, random.next() % CORE_PERIOD + PS, false};
    Clock bus_clock = {BUS_PERIOD / 2, BUS_PERIOD - BUS_PERIOD / 2, random.next() % BUS_PERIOD + PS, false};
    Clock ring_clock = {RING_PERIOD / 2, RING_PERIOD / 2, random.next() % RING_PERIOD + PS, false};

    while (!harness.context->gotFinish()) {
        uint64_t next = std::min({core_clock.next, bus_clock.next, ring_clock.next});
        for (const Pending& event : harness.pending) next = std::min(next, event.time);
        if (next >= end) break;
        harness.now = next;

        // Asynchronous resets
        auto due = std::find_if(harness.pending.begin(), harness.pending.end(),
                                [&](const Pending& event) { return event.time == next; });
        if (due != harness.pending.end()) {
            Pending event = *due;
            harness.pending.erase(due);
            switch (event.action) {
                case Action::core_assert: harness.assert_core(event.length); break;
                case Action::core_release: top.core_rst_n = 1; break;
                case Action::ring_assert: harness.assert_ring(event.length); break;
                case Action::ring_release: top.ring_rst_n = 1; break;
                case Action::ring_due: ring_reset_due = event.length; break;
            }
            harness.eval();
            continue;
        }

        if (next == core_clock.next) {
            core_clock.level = !core_clock.level;
            top.core_clk = core_clock.level;
            core_clock.next += core_clock.level ? core_clock.half_high : core_clock.half_low;
            harness.eval();
            if (core_clock.level) {
                core.edge();
                harness.eval();
            }
        } else if (next == bus_clock.next) {
            bus_clock.level = !bus_clock.level;
            top.bus_clk = bus_clock.level;
            bus_clock.next += bus_clock.level ? bus_clock.half_high : bus_clock.half_low;
            harness.eval();
            if (bus_clock.level) {
                bus_edge(harness);
                harness.eval();
            }
        } else {
            bool pready = top.ring_pready;
            bool pslverr = top.ring_pslverr;
            uint32_t prdata = top.ring_prdata;
            ring_clock.level = !ring_clock.level;
            top.ring_clk = ring_clock.level;
            ring_clock.next += ring_clock.level ? ring_clock.half_high : ring_clock.half_low;
            harness.eval();
            if (ring_clock.level) {
                ring.edge(pready, pslverr, prdata);
                harness.eval();
                // A ring reset alone goes inside the transfer under way
                if (ring_reset_due && top.ring_rst_n && ring.in_transfer()) {
                    harness.schedule(harness.now + random.range(1, 9900) * PS, Action::ring_assert, ring_reset_due);
                    ring_reset_due = 0;
                }
            }
        }
    }

    top.final();
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("lockstep random: seed %llu, %.1f us simulated in %.1f s, %llu transfers, %llu timed out, "
                "%llu abandoned by a ring reset, %llu traffic segments, assertions off for %llu core cycles\n",
                static_cast<unsigned long long>(seed), harness.now / static_cast<double>(US), wall,
                static_cast<unsigned long long>(ring.transfers()), static_cast<unsigned long long>(ring.timeouts()),
                static_cast<unsigned long long>(ring.abandoned()), static_cast<unsigned long long>(core.segments()),
                static_cast<unsigned long long>(core.assertions_off_cycles()));
    if (harness.context->gotError() || !ring.lanes_ok()) return 1;
    return 0;
}
