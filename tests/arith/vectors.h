#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <vector>

// one line of a case file, split into fields of the given hex widths
static std::vector<std::vector<uint64_t>> read_vectors(const char *path, const std::vector<int> &widths) {
    std::ifstream file(path);
    if (!file) {
        std::printf("FAIL: cannot open %s\n", path);
        std::exit(1);
    }
    size_t length = 0;
    for (int width : widths) length += width;
    std::vector<std::vector<uint64_t>> lines;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        if (line.rfind("//", 0) == 0) continue;
        while (!line.empty() && (line.back() == '\r' || line.back() == ' ')) line.pop_back();
        if (line.empty()) continue;
        if (line.size() != length || line.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos) {
            std::printf("FAIL: %s line %d is not %zu hex digits\n", path, number, length);
            std::exit(1);
        }
        std::vector<uint64_t> fields;
        size_t at = 0;
        for (int width : widths) {
            fields.push_back(std::stoull(line.substr(at, width), nullptr, 16));
            at += width;
        }
        lines.push_back(fields);
    }
    if (lines.empty()) {
        std::printf("FAIL: %s holds no vectors\n", path);
        std::exit(1);
    }
    return lines;
}

static int finish(const char *name, long checked, long failed) {
    if (failed == 0 && checked > 0) {
        std::printf("PASS %s: %ld checked\n", name, checked);
        return 0;
    }
    std::printf("FAIL %s: %ld of %ld wrong\n", name, failed, checked);
    return 1;
}
