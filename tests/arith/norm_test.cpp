#include <cstring>
#include <memory>

#include "verilated.h"
#include "vectors.h"
#include "Vunit.h"
#include "Vunit___024root.h"

struct Beat {
    bool norm;
    bool first;
    uint16_t channel[16];
};

struct Token {
    uint32_t in_scale;
    uint32_t epsilon;
    uint16_t input[128];
    uint8_t expected[128];
    bool check_stages;
    uint32_t mean;
    uint32_t factor;
};

static uint32_t random_state = 12345;

static uint32_t next_random() {
    random_state = random_state * 1103515245u + 12345u;
    return random_state >> 16;
}

// tokens from norm_tokens.hex with norm_config.hex and norm_stages.hex, or one token a line of rsqrt.hex
static std::vector<Token> load_tokens(int argc, char **argv, const char **name) {
    std::vector<Token> tokens;
    if (argc == 3 && std::strcmp(argv[1], "rsqrt") == 0) {
        *name = "rsqrt";
        for (const auto &line : read_vectors(argv[2], {8, 8})) {
            Token token{};
            token.in_scale = 0x3F800000;
            token.epsilon = line[0];
            token.check_stages = true;
            token.mean = 0;
            token.factor = line[1];
            tokens.push_back(token);
        }
        return tokens;
    }
    if (argc != 4) {
        std::printf("FAIL: usage: %s TOKENS CONFIG STAGES, or %s rsqrt VECTORS\n", argv[0], argv[0]);
        std::exit(1);
    }
    *name = "norm";
    auto values = read_vectors(argv[1], {4});
    auto config = read_vectors(argv[2], {8});
    auto stages = read_vectors(argv[3], {8});
    size_t count = values.size() / 256;
    if (count == 0 || values.size() != count * 256 || config.size() != count * 2 || stages.size() != count * 8) {
        std::printf("FAIL: %zu tokens, %zu config and %zu stage lines do not agree\n", values.size() / 256,
                    config.size(), stages.size());
        std::exit(1);
    }
    for (size_t t = 0; t < count; t++) {
        Token token{};
        for (int c = 0; c < 128; c++) {
            token.input[c] = values[t * 256 + c][0];
            token.expected[c] = values[t * 256 + 128 + c][0] & 0xFF;
        }
        token.in_scale = config[t * 2][0];
        token.epsilon = config[t * 2 + 1][0];
        token.check_stages = true;
        token.mean = stages[t * 8 + 2][0];
        token.factor = stages[t * 8 + 7][0];
        tokens.push_back(token);
    }
    return tokens;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const char *name = "norm";
    auto tokens = load_tokens(argc, argv, &name);
    auto unit = std::make_unique<Vunit>();
    auto *root = unit->rootp;
    long failed = 0;
    long checked = 0;
    auto fail = [&](const char *what, size_t token, int channel, uint32_t got, uint32_t expected) {
        if (failed < 10) {
            std::printf("mismatch: token %zu channel %d %s gave %08x, expected %08x\n", token, channel, what, got,
                        expected);
        }
        failed++;
    };

    // every token is offered as 8 statistics beats, then 8 normalization beats with the same channels
    std::vector<std::pair<size_t, Beat>> schedule;
    for (size_t t = 0; t < tokens.size(); t++) {
        for (int pass = 0; pass < 2; pass++) {
            for (int b = 0; b < 8; b++) {
                Beat beat{};
                beat.norm = pass == 1;
                beat.first = pass == 0 && b == 0;
                std::memcpy(beat.channel, &tokens[t].input[16 * b], sizeof beat.channel);
                schedule.push_back({t, beat});
            }
        }
    }

    // a few resets in mid-token; the token that was being sent then starts again from its first beat
    std::vector<size_t> reset_beats;
    if (std::strcmp(name, "norm") == 0) {
        for (size_t t = 40; t + 1 < tokens.size(); t += 97) {
            reset_beats.push_back(16 * t + 3 + t % 11);
        }
    }
    size_t next_reset = 0;
    int reset_cycles = 0;

    size_t out_token = 0;
    int out_channel = 0;
    size_t stage_token = 0;
    long since_take = 1000;
    int gap = 0;
    bool offering = false;
    long cycle = 0;
    const long limit = 1000L * (long)tokens.size() + 1000;
    unit->core_clk = 0;
    unit->rst_n = 0;
    unit->beat_valid = 0;
    size_t next_beat = 0;
    for (; cycle < limit && out_token < tokens.size(); cycle++) {
        if (next_reset < reset_beats.size() && next_beat == reset_beats[next_reset] && !offering) {
            next_reset++;
            reset_cycles = 4;
            size_t token = schedule[next_beat].first;
            next_beat = 16 * token;
            out_token = token;
            out_channel = 0;
            stage_token = token;
        }
        unit->rst_n = cycle >= 4 && reset_cycles == 0;
        if (reset_cycles > 0) reset_cycles--;

        // offer the next beat after a random gap, and hold it until it is taken
        if (!offering && next_beat < schedule.size() && unit->rst_n) {
            if (gap > 0) {
                gap--;
            } else {
                offering = true;
                const auto &next = schedule[next_beat];
                if (next.second.first) {
                    unit->in_scale = tokens[next.first].in_scale;
                    unit->epsilon = tokens[next.first].epsilon;
                }
            }
        }
        unit->beat_valid = offering;
        if (offering) {
            const Beat &beat = schedule[next_beat].second;
            unit->beat_norm = beat.norm;
            for (int i = 0; i < 8; i++) {
                unit->beat_data[i] = beat.channel[2 * i] | (uint32_t)beat.channel[2 * i + 1] << 16;
            }
        }
        unit->eval();

        // beat_ready stays low for 15 cycles after a taken beat, and in reset
        if ((since_take < 16 || !unit->rst_n) && unit->beat_ready) {
            fail("beat_ready early", next_beat / 16, (int)since_take, 1, 0);
        }
        since_take++;
        if (!unit->rst_n) since_take = 16;
        if (offering && unit->beat_ready) {
            next_beat++;
            offering = false;
            since_take = 1;
            gap = (next_random() % 4 == 0) ? next_random() % 24 : 0;
        }

        // bytes in channel order; in reset they belong to the abandoned token
        bool running = unit->rst_n;
        if (running && unit->byte_valid) {
            const Token &token = tokens[out_token];
            checked++;
            if (unit->byte_channel != out_channel) {
                fail("byte_channel", out_token, out_channel, unit->byte_channel, out_channel);
            }
            if (unit->byte_data != token.expected[out_channel]) {
                fail("byte", out_token, out_channel, unit->byte_data, token.expected[out_channel]);
            }
            if (unit->token_done != (out_channel == 127)) {
                fail("token_done", out_token, out_channel, unit->token_done, out_channel == 127);
            }
            out_channel++;
            if (out_channel == 128) {
                out_channel = 0;
                out_token++;
            }
        } else if (running && unit->token_done) {
            fail("token_done without a byte", out_token, out_channel, 1, 0);
        }

        // mean and factor of each token as the sequence ends
        if (running && root->ptu_norm__DOT__sequence_done) {
            if (stage_token < tokens.size() && tokens[stage_token].check_stages) {
                checked += 2;
                uint32_t mean = root->ptu_norm__DOT__u_sequencer__DOT__mean;
                uint32_t factor = root->ptu_norm__DOT__u_sequencer__DOT__factor;
                if (mean != tokens[stage_token].mean) {
                    fail("mean", stage_token, -1, mean, tokens[stage_token].mean);
                }
                if (factor != tokens[stage_token].factor) {
                    fail("factor", stage_token, -1, factor, tokens[stage_token].factor);
                }
            }
            stage_token++;
        }

        unit->core_clk = 1;
        unit->eval();
        unit->core_clk = 0;
    }
    if (out_token != tokens.size() || stage_token != tokens.size()) {
        std::printf("stalled after %ld cycles: %zu of %zu tokens out, %zu sequences\n", cycle, out_token,
                    tokens.size(), stage_token);
        failed++;
    }
    std::printf("%zu tokens in %ld cycles, %zu resets\n", tokens.size(), cycle, next_reset);
    if (next_reset != reset_beats.size()) {
        failed++;
    }
    unit->final();
    return finish(name, checked, failed);
}
