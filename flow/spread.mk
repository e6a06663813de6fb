# Flow-to-sign-off hold spread by end class
