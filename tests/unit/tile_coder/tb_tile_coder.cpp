#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vtile_coder.h"
#include "verilated.h"

namespace {

// VECTORS

struct TileVector {
    uint32_t signature = 0;
    int mode = 0;
    int bits = 0;
    int bytes = 0;
    int fallback_bits = 0;
    uint64_t words[16][3] = {};  // red, green, blue
    std::vector<uint64_t> data;
    std::vector<uint64_t> fallback;
};

struct Handover {
    int strip = 0;
    int bank = 0;
    int frame = 0;
    std::string when;
    long cycles = 0;
    int enable = 1;
    std::vector<int> columns;
    std::set<int> slice;
    std::vector<int> outcomes;  // by column, in place of the grants
    int hold_column = -1;
    long hold_cycles = 0;
};

std::vector<TileVector> tiles;
std::vector<Handover> handovers;

uint64_t hex64(const std::string& text) { return std::strtoull(text.c_str(), nullptr, 16); }

std::vector<uint64_t> hex_list(std::istringstream& in) {
    std::vector<uint64_t> values;
    std::string item;
    while (in >> item) values.push_back(hex64(item));
    return values;
}

void read_vectors(const char* path) {
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "cannot open %s\n", path);
        std::exit(2);
    }
    std::string line;
    int word = 0;
    while (std::getline(file, line)) {
        std::istringstream in(line);
        std::string key;
        in >> key;
        if (key == "tile") {
            TileVector tile;
            int number;
            std::string signature;
            in >> number >> signature >> tile.mode >> tile.bits >> tile.bytes >> tile.fallback_bits;
            tile.signature = static_cast<uint32_t>(hex64(signature));
            tiles.push_back(tile);
            word = 0;
        } else if (key == "word") {
            std::string text;
            in >> text;
            for (int colour = 0; colour < 3; colour++)
                tiles.back().words[word][colour] = hex64(text.substr(16 * colour, 16));
            word++;
        } else if (key == "data") {
            tiles.back().data = hex_list(in);
        } else if (key == "fallback") {
            tiles.back().fallback = hex_list(in);
        } else if (key == "handover") {
            Handover handover;
            in >> handover.strip >> handover.bank >> handover.frame >> handover.when >> handover.cycles >>
                handover.enable;
            handovers.push_back(handover);
        } else if (key == "columns") {
            int id;
            while (in >> id) handovers.back().columns.push_back(id);
        } else if (key == "slice") {
            int column;
            while (in >> column) handovers.back().slice.insert(column);
        } else if (key == "outcomes") {
            int outcome;
            while (in >> outcome) handovers.back().outcomes.push_back(outcome);
        } else if (key == "hold") {
            in >> handovers.back().hold_column >> handovers.back().hold_cycles;
        }
    }
}

// BENCH STATE

std::unique_ptr<VerilatedContext> context;
std::unique_ptr<Vtile_coder> dut;
long cycle = 0;
int errors = 0;
uint64_t rng_state = 1;

uint32_t random32() {
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return static_cast<uint32_t>(rng_state);
}

void fail(const char* format, const std::string& detail) {
    if (errors < 20) std::printf("ERROR cycle %ld: %s %s\n", cycle, format, detail.c_str());
    errors++;
}

std::string fmt(const char* format, long a = 0, long b = 0, long c = 0, long d = 0) {
    char text[256];
    std::snprintf(text, sizeof text, format, a, b, c, d);
    return text;
}

uint64_t bank_memory[2][1024][3];

struct Entry {
    int state = 0;
    uint32_t signature = 0;
};
Entry table_memory[6144];

std::map<int, int> strip_handover;  // strip number to its latest accepted hand-over

struct Lookup {
    int tile = 0;
    int handover = 0;
    bool changed = false;
};
std::deque<Lookup> lookups;

struct Expected {
    int handover = 0;
    int tile = 0;
    int mode = 0;
    int bits = 0;
    int frame = 0;
    std::vector<uint64_t> words;
};
std::deque<Expected> emissions;

struct Update {
    long due = 0;
    int tile = 0;
    int state = 0;
    uint32_t signature = 0;
};

std::string grants = "exact";
int stall_percent = 0;

// Outcome of a changed tile: 0 exact, 1 fallback, 2 deferred, fixed by the tile and frame
int outcome_of(int tile, const Handover& handover) {
    if (!handover.outcomes.empty()) return handover.outcomes[tile & 63];
    int frame = handover.frame;
    if (grants == "exact") return 0;
    if (grants == "fallback") return 1;
    if (grants == "none") return 2;
    uint32_t hash = static_cast<uint32_t>(tile) * 2654435761u ^ static_cast<uint32_t>(frame) * 40503u;
    hash ^= hash >> 15;
    int bucket = static_cast<int>(hash % 20);
    return bucket < 12 ? 0 : bucket < 17 ? 1 : 2;
}

// Coding order: a strip starts at frame bits 5:0 reversed and wraps round
// BANK HOLDS
// A taken strip's bank must stay held until the strip has finished, and must be released soon after.
// The bench does not see a skipped tile's choice, so it allows SKIP_SLACK cycles from its lookup.
const long RELEASE_SLACK = 4;
const long SKIP_SLACK = 80;

struct Holding {
    int bank = 0;
    long taken = 0;
    int resolved = 0;  // tiles skipped, chosen or marked
    int emitting = 0;  // sent tiles whose last word has not been taken
    long due = 0;
    bool finished() const { return resolved == 64 && emitting == 0; }
};

int coding_position(int column, int frame) {
    int start = 0;
    for (int bit = 0; bit < 6; bit++)
        if (frame & (1 << bit)) start |= 1 << (5 - bit);
    return (column - start) & 63;
}

void set_read_word(const uint64_t colours[3]) {
    for (int colour = 0; colour < 3; colour++) {
        uint64_t value = colours[colour];
        int base = 2 * (2 - colour);  // blue in words 0 and 1
        dut->read_word[base] = static_cast<uint32_t>(value);
        dut->read_word[base + 1] = static_cast<uint32_t>(value >> 32);
    }
}

void tick() {
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    cycle++;
}

}  // namespace

int main(int argc, char** argv) {
    context.reset(new VerilatedContext);
    context->commandArgs(argc, argv);
    const char* vectors = nullptr;
    const char* log_path = nullptr;
    int lanes = 0;
    for (int n = 1; n < argc; n++) {
        std::string argument = argv[n];
        if (argument.rfind("+vectors=", 0) == 0) vectors = argv[n] + 9;
        if (argument.rfind("+log=", 0) == 0) log_path = argv[n] + 5;
        if (argument.rfind("+grants=", 0) == 0) grants = argument.substr(8);
        if (argument.rfind("+stall=", 0) == 0) stall_percent = std::atoi(argv[n] + 7);
        if (argument.rfind("+seed=", 0) == 0) rng_state = std::strtoull(argv[n] + 6, nullptr, 10) * 7919 + 1;
        if (argument.rfind("+lanes=", 0) == 0) lanes = std::atoi(argv[n] + 7);
    }
    if (!vectors) {
        std::fprintf(stderr, "usage: %s +vectors=FILE [+grants=exact|mixed|fallback|none] [+stall=PERCENT]"
                             " [+seed=N] [+log=FILE] [+lanes=N]\n", argv[0]);
        return 2;
    }
    read_vectors(vectors);
    FILE* log = log_path ? std::fopen(log_path, "w") : nullptr;

    dut.reset(new Vtile_coder(context.get()));
    dut->clk = 0;
    dut->rst_n = 0;
    dut->coding_enable = 1;
    dut->table_ready = 1;
    dut->eval();
    for (int n = 0; n < 4; n++) tick();
    dut->rst_n = 1;
    dut->eval();

    // read and lookup answers due two cycles later
    std::map<long, std::pair<int, int>> reads;
    std::map<long, Lookup> answers;
    std::deque<Update> updates_due;

    size_t next_handover = 0;
    long last_handover_cycle = 0;
    long idle_since = -1;
    int accepted = 0;
    int last_accepted = -1;
    int strips_done = 0;
    int expected_overruns = 0;
    int overruns = 0;
    long counted[3] = {0, 0, 0};
    long expected_events[3] = {0, 0, 0};
    int pending_events[3] = {0, 0, 0};
    int choices = 0;
    int expected_choices = 0;
    bool header_taken = false;
    size_t word_number = 0;
    bool offered_before = false;
    uint32_t offered_index = 0;
    std::vector<long> strip_cycle_list;
    std::map<int, std::set<int>> looked_up;  // per hand-over
    std::map<int, std::set<int>> marked;
    std::set<int> overrun_handovers;
    long last_progress = 0;
    std::string log_text;
    std::map<int, Holding> holdings;  // by hand-over, until the release is seen
    long hold_until = 0;
    long releases = 0;
    Holding orphan;
    auto holding_of = [&](int handover) -> Holding& {
        auto held = holdings.find(handover);
        if (held != holdings.end()) return held->second;
        fail("tile of a strip that holds no bank", fmt("hand-over %ld", handover));
        return orphan;
    };

    while (true) {
        // HAND-OVER DRIVER
        dut->strip_ready = 0;
        dut->coding_enable = 1;
        dut->table_ready = 1;
        bool busy = strips_done < accepted || !emissions.empty();
        if (next_handover < handovers.size()) {
            const Handover& handover = handovers[next_handover];
            bool due = false;
            if (handover.when == "after") {
                due = cycle >= last_handover_cycle + handover.cycles;
            } else if (handover.when == "free") {
                due = cycle >= last_handover_cycle + handover.cycles && !((dut->bank_held >> handover.bank) & 1);
            } else {
                if (busy || !updates_due.empty()) {
                    idle_since = -1;
                } else if (idle_since < 0) {
                    idle_since = cycle;
                }
                due = idle_since >= 0 && cycle >= idle_since + handover.cycles;
            }
            if (due) {
                dut->strip_ready = 1;
                dut->strip_number = handover.strip;
                dut->strip_bank = handover.bank;
                dut->frame_number = handover.frame;
                // enable 0: coding off, 2: change table not ready; either way ignored
                dut->coding_enable = handover.enable != 0;
                dut->table_ready = handover.enable != 2;
                for (int column = 0; column < 64; column++) {
                    const TileVector& tile = tiles[handover.columns[column]];
                    for (int word = 0; word < 16; word++) {
                        int address = ((word >> 1) << 7) | (2 * column + (word & 1));
                        for (int colour = 0; colour < 3; colour++)
                            bank_memory[handover.bank][address][colour] = tile.words[word][colour];
                    }
                }
                if (handover.enable == 1) {
                    for (auto held = holdings.begin(); held != holdings.end();) {
                        if (held->second.bank == handover.bank && held->second.finished()) {
                            held = holdings.erase(held);
                        } else {
                            if (held->second.bank == handover.bank)
                                fail("hand-over into a bank whose strip has not finished", fmt("%ld", handover.bank));
                            ++held;
                        }
                    }
                    Holding holding;
                    holding.bank = handover.bank;
                    holding.taken = cycle;
                    holdings[static_cast<int>(next_handover)] = holding;
                    if (busy) {
                        expected_overruns++;
                        overrun_handovers.insert(last_accepted);
                    }
                    last_accepted = static_cast<int>(next_handover);
                    strip_handover[handover.strip] = static_cast<int>(next_handover);
                    accepted++;
                }
                last_handover_cycle = cycle;
                idle_since = -1;
                next_handover++;
                last_progress = cycle;
            }
        } else if (!busy && updates_due.empty()) {
            if (idle_since < 0) idle_since = cycle;
            if (cycle > idle_since + 200) break;
        }
        if (cycle - last_progress > 200000) {
            fail("timeout", "");
            break;
        }

        // BANK HOLDS: held from the cycle after the take until finished, released within the slack
        for (auto held = holdings.begin(); held != holdings.end();) {
            Holding& holding = held->second;
            bool bank_held = (dut->bank_held >> holding.bank) & 1;
            if (!holding.finished()) {
                if (cycle > holding.taken && !bank_held)
                    fail("bank released before its strip finished",
                         fmt("hand-over %ld bank %ld, %ld tiles resolved, %ld emitting", held->first, holding.bank,
                             holding.resolved, holding.emitting));
                ++held;
            } else if (!bank_held) {
                releases++;
                held = holdings.erase(held);
            } else if (cycle > holding.due) {
                fail("bank not released after its strip finished", fmt("hand-over %ld bank %ld", held->first,
                                                                       holding.bank));
                held = holdings.erase(held);
            } else {
                ++held;
            }
        }
        if (dut->read_enable && !((dut->bank_held >> dut->read_bank) & 1))
            fail("read of a bank that is not held", fmt("bank %ld", dut->read_bank));

        // READ PORT: the word only in the cycle it is due, junk otherwise
        auto read = reads.find(cycle);
        if (read != reads.end()) {
            set_read_word(bank_memory[read->second.first][read->second.second]);
            reads.erase(read);
        } else {
            uint64_t junk[3] = {(static_cast<uint64_t>(random32()) << 32) | random32(),
                                (static_cast<uint64_t>(random32()) << 32) | random32(),
                                (static_cast<uint64_t>(random32()) << 32) | random32()};
            set_read_word(junk);
        }

        // CHANGE TABLE ANSWER
        auto answer = answers.find(cycle);
        if (answer != answers.end()) {
            const Entry& entry = table_memory[answer->second.tile];
            const Handover& handover = handovers[answer->second.handover];
            dut->entry_valid = 1;
            dut->entry_state = entry.state;
            dut->entry_signature = entry.signature;
            dut->entry_in_slice = handover.slice.count(answer->second.tile & 63) ? 1 : 0;
            answers.erase(answer);
        } else {
            dut->entry_valid = 0;
            dut->entry_state = random32() & 3;
            dut->entry_signature = random32() & 0x3FFFFFFF;
            dut->entry_in_slice = random32() & 1;
        }

        // PACKETIZER STALLS
        dut->tile_ready = (static_cast<int>(random32() % 100) >= stall_percent) ? 1 : 0;
        dut->tile_data_ready = (static_cast<int>(random32() % 100) >= stall_percent) ? 1 : 0;
        if (cycle < hold_until) dut->tile_data_ready = 0;
        dut->grant_exact = 0;
        dut->grant_fallback = 0;
        dut->eval();

        // RATE CONTROL: grants in the cycle of the choice
        for (int kind = 0; kind < 3; kind++) {
            if (pending_events[kind]) expected_events[kind]++;
        }
        bool event_now[3] = {false, false, false};
        if (dut->choice_valid) {
            choices++;
            while (!lookups.empty() && !lookups.front().changed) lookups.pop_front();
            if (lookups.empty()) {
                fail("choice without a changed tile", "");
            } else {
                Lookup lookup = lookups.front();
                lookups.pop_front();
                const Handover& handover = handovers[lookup.handover];
                const TileVector& tile = tiles[handover.columns[lookup.tile & 63]];
                if (dut->tiles_left != 63 - coding_position(lookup.tile & 63, handover.frame))
                    fail("tiles_left", fmt("%ld for tile %ld", dut->tiles_left, lookup.tile));
                if (dut->exact_bytes != tile.bytes)
                    fail("exact_bytes", fmt("%ld, expected %ld, tile %ld", dut->exact_bytes, tile.bytes, lookup.tile));
                int outcome = outcome_of(lookup.tile, handover);
                Holding& holding = holding_of(lookup.handover);
                holding.resolved++;
                if (outcome < 2) holding.emitting++;
                holding.due = std::max(holding.due, cycle + 1 + RELEASE_SLACK);
                dut->grant_exact = outcome == 0;
                dut->grant_fallback = outcome == 1;
                dut->eval();
                event_now[outcome] = true;
                Update update;
                update.due = cycle + 1;
                update.tile = lookup.tile;
                update.state = outcome == 0 ? 1 : outcome == 1 ? 2 : 0;
                update.signature = tile.signature;
                updates_due.push_back(update);
                if (outcome < 2) {
                    Expected expected;
                    expected.handover = lookup.handover;
                    expected.tile = lookup.tile;
                    expected.mode = outcome == 0 ? tile.mode : 2;
                    expected.bits = outcome == 0 ? tile.bits : tile.fallback_bits;
                    expected.frame = handover.frame;
                    expected.words = outcome == 0 ? tile.data : tile.fallback;
                    emissions.push_back(expected);
                }
            }
        }

        // READS AND LOOKUPS ISSUED
        if (dut->read_enable) reads[cycle + 2] = {dut->read_bank, dut->read_address};
        if (dut->lookup_valid) {
            int tile = dut->lookup_tile;
            auto owner = strip_handover.find(tile >> 6);
            if (owner == strip_handover.end()) {
                fail("lookup of a strip never handed over", fmt("%ld", tile));
            } else {
                Lookup lookup;
                lookup.tile = tile;
                lookup.handover = owner->second;
                const Handover& handover = handovers[owner->second];
                const TileVector& vector = tiles[handover.columns[tile & 63]];
                const Entry& entry = table_memory[tile];
                lookup.changed = entry.signature != vector.signature || entry.state != 1 ||
                                 handover.slice.count(tile & 63);
                if (lookup.changed) {
                    expected_choices++;
                } else {
                    Holding& holding = holding_of(owner->second);
                    holding.resolved++;
                    holding.due = std::max(holding.due, cycle + SKIP_SLACK);
                }
                if (looked_up[owner->second].count(tile & 63) || marked[owner->second].count(tile & 63))
                    fail("tile looked up twice", fmt("%ld", tile));
                looked_up[owner->second].insert(tile & 63);
                lookups.push_back(lookup);
                answers[cycle + 2] = lookup;
            }
            if (dut->update_valid) fail("lookup and update in one cycle", "");
        }

        // TABLE WRITES: the choice's write in the next cycle, marks of an overrun strip otherwise
        if (dut->update_valid) {
            Update update;
            update.tile = dut->update_tile;
            update.state = dut->update_state;
            update.signature = dut->update_signature;
            if (!updates_due.empty() && updates_due.front().due == cycle) {
                const Update& due = updates_due.front();
                if (update.tile != due.tile || update.state != due.state || update.signature != due.signature)
                    fail("table write", fmt("tile %ld state %ld signature %08lx", update.tile, update.state,
                                            update.signature));
                updates_due.pop_front();
            } else {
                auto owner = strip_handover.find(update.tile >> 6);
                if (update.state != 0 || owner == strip_handover.end() ||
                    !overrun_handovers.count(owner->second))
                    fail("unexpected table write", fmt("tile %ld state %ld", update.tile, update.state));
                else {
                    marked[owner->second].insert(update.tile & 63);
                    Holding& holding = holding_of(owner->second);
                    holding.resolved++;
                    holding.due = std::max(holding.due, cycle + RELEASE_SLACK);
                }
            }
            table_memory[update.tile].state = update.state;
            table_memory[update.tile].signature = update.signature;
        } else if (!updates_due.empty() && updates_due.front().due == cycle) {
            fail("missing table write", fmt("tile %ld", updates_due.front().tile));
            updates_due.pop_front();
        }

        // PACKETIZER SINK
        if (offered_before && !header_taken && !dut->tile_valid) fail("tile_valid withdrawn", "");
        if (offered_before && !header_taken && dut->tile_index != offered_index) fail("tile header changed", "");
        offered_before = dut->tile_valid;
        offered_index = dut->tile_index;
        if (dut->tile_valid && dut->tile_ready) {
            if (emissions.empty()) {
                fail("tile offered without a sent tile", fmt("%ld", dut->tile_index));
            } else {
                const Expected& expected = emissions.front();
                if (dut->tile_index != expected.tile || dut->tile_mode != expected.mode ||
                    dut->tile_bits != expected.bits || dut->tile_frame != expected.frame)
                    fail("tile header", fmt("index %ld mode %ld bits %ld, expected tile %ld", dut->tile_index,
                                            dut->tile_mode, dut->tile_bits, expected.tile));
                char text[64];
                std::snprintf(text, sizeof text, "tile %d %d %d %d", dut->tile_index, dut->tile_mode,
                              dut->tile_bits, dut->tile_frame);
                log_text = text;
                const Handover& handover = handovers[expected.handover];
                if (handover.hold_column == (expected.tile & 63)) hold_until = cycle + handover.hold_cycles;
            }
            header_taken = true;
            offered_before = false;
            word_number = 0;
        }
        if (dut->tile_data_valid && !header_taken) fail("data before the header", "");
        if (dut->tile_data_valid && dut->tile_data_ready && header_taken && !emissions.empty()) {
            const Expected& expected = emissions.front();
            uint64_t data = dut->tile_data;
            if (word_number >= expected.words.size() || data != expected.words[word_number])
                fail("tile data", fmt("tile %ld word %ld: %016lx", expected.tile, static_cast<long>(word_number),
                                      static_cast<long>(data)));
            char text[24];
            std::snprintf(text, sizeof text, " %016llx", static_cast<unsigned long long>(data));
            log_text += text;
            word_number++;
            bool last = word_number == expected.words.size();
            if (dut->tile_data_last != last)
                fail("tile_data_last", fmt("tile %ld word %ld", expected.tile, static_cast<long>(word_number)));
            if (dut->tile_data_last) {
                if (log) std::fprintf(log, "%s\n", log_text.c_str());
                Holding& holding = holding_of(expected.handover);
                holding.emitting--;
                holding.due = std::max(holding.due, cycle + RELEASE_SLACK);
                emissions.pop_front();
                header_taken = false;
                last_progress = cycle;
            }
        }

        // EVENTS: one cycle after the choice
        if (dut->event_exact) counted[0]++;
        if (dut->event_fallback) counted[1]++;
        if (dut->event_deferred) counted[2]++;
        for (int kind = 0; kind < 3; kind++) pending_events[kind] = event_now[kind];
        if (dut->event_overrun) overruns++;
        if (dut->event_strip_done) {
            strips_done++;
            strip_cycle_list.push_back(dut->strip_cycles);
            last_progress = cycle;
        }

        tick();
    }

    // FINAL CHECKS
    while (!lookups.empty() && !lookups.front().changed) lookups.pop_front();
    if (!lookups.empty()) fail("changed tiles without a choice", fmt("%ld", static_cast<long>(lookups.size())));
    if (!emissions.empty()) fail("tiles never emitted", fmt("%ld", static_cast<long>(emissions.size())));
    if (choices != expected_choices) fail("choices", fmt("%ld, expected %ld", choices, expected_choices));
    for (int kind = 0; kind < 3; kind++)
        if (counted[kind] != expected_events[kind])
            fail("event count", fmt("kind %ld: %ld, expected %ld", kind, counted[kind], expected_events[kind]));
    if (overruns != expected_overruns) fail("overruns", fmt("%ld, expected %ld", overruns, expected_overruns));
    if (strips_done != accepted) fail("strips done", fmt("%ld of %ld", strips_done, accepted));
    for (const auto& held : holdings)
        fail("bank never released", fmt("hand-over %ld bank %ld", held.first, held.second.bank));
    if (dut->bank_held) fail("banks held at the end", fmt("%ld", dut->bank_held));
    // An overrun strip's coded tiles come first in coding order, its marked tiles after them
    for (int handover : overrun_handovers) {
        std::set<int> coded;
        std::set<int> unsent;
        for (int column : looked_up[handover]) coded.insert(coding_position(column, handovers[handover].frame));
        for (int column : marked[handover]) unsent.insert(coding_position(column, handovers[handover].frame));
        int highest = coded.empty() ? -1 : *coded.rbegin();
        if (static_cast<int>(coded.size()) != highest + 1) fail("coded tiles not from the start column", "");
        if (static_cast<int>(unsent.size()) != 63 - highest)
            fail("tiles not marked after an overrun", fmt("%ld coded, %ld marked", static_cast<long>(coded.size()),
                                                          static_cast<long>(unsent.size())));
        for (int position : unsent)
            if (position <= highest) fail("marked a coded tile", fmt("%ld", position));
        std::printf("overrun: strip of hand-over %d coded %d tiles and marked %d unsent\n", handover,
                    static_cast<int>(coded.size()), static_cast<int>(unsent.size()));
    }

    std::printf("lanes %d, grants %s, stall %d%%: %ld cycles, %d choices, exact %ld, fallback %ld, deferred %ld,"
                " overruns %d, releases %ld\n", lanes, grants.c_str(), stall_percent, cycle, choices, counted[0],
                counted[1], counted[2], overruns, releases);
    std::printf("strip_cycles:");
    for (long value : strip_cycle_list) std::printf(" %ld", value);
    std::printf("\n");
    if (log) std::fclose(log);
    dut->final();
    dut.reset();
    context.reset();
    if (errors) {
        std::printf("FAIL: %d errors\n", errors);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
