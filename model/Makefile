BUILD   ?= ../build/model
CC      ?= gcc
CFLAGS  ?= -O2 -std=c11 -Wall -Wextra -Werror
SOURCES := $(wildcard *.c)
OBJECTS := $(patsubst %.c,$(BUILD)/%.o,$(SOURCES))

all: $(BUILD)/libnbfe_model.a

$(BUILD)/%.o: %.c $(wildcard *.h)
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/libnbfe_model.a: $(OBJECTS)
	ar rcs $@ $^

clean:
	rm -rf $(BUILD)

.PHONY: all clean
